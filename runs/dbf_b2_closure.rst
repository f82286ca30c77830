Two-beam derivative closure at 0.666 ns
=======================================

We closed the two-beam derivative (``dbf_b2_tile``, ``dbf_b2_top``) from its first pass (Two-beam
derivative, first full pass at 0.666 ns) for release 3.1. The RTL stayed frozen at 7607ab7 and
no bench, model or constraint changed. Each item below was fixed in the layout scripts, and the
four-beam levels were rebuilt after every change: their DEFs stayed byte-identical to release
3.0's (tile 247fdc67, top b6670341 by md5). The layouts come from ``make tile-abstract
top-final BEAMS=2`` at six threads. The whole sign-off runs ``build/signoff/dbf_b2_tile`` (at
dcd31c8) and ``build/signoff/dbf_b2_top`` (at 15a183c, with ``--record``) read them, and the
tile's slack and power were recorded afterwards (``build/signoff/b2_tile_record``).

Tile hold
---------

Sign-off read +8.0 ps at FF on ``scan_in[2]`` to ``gen_beam[1].allpass.coefficient_u.booth[0]``
(its scan input), where the flow's last report read +10.7 ps and repair had kept 11 ps. The port
has a least input delay of 20 ps in both modes, and one port buffer (``input73``, BUFx2 RVT,
13.0 ps). The capture register stands behind the coefficient's clock gate, 11 ps after the mean
clock arrival. Nothing there was short. The difference lay in the register that the port delay
counts from::

    sign-off, FF    0.0900  gen_beam[0].allpass.x_last[4]/CLK          slack 0.0080
    flow, FF        92.7    clock network delay (propagated)            slack 10.7
    flow, read anew 89.97   gen_beam[0].allpass.section_v_even.addend[13]/CLK   slack 7.97

The constraints pick the register nearest the mean arrival as they are read. The tile's flow
read them at the clock tree on placement estimates and kept that register to the end. Once
routed it stood 2.7 ps late, so every port path read 2.7 ps better in the flow than in sign-off.
Read again on the routed tile, the flow gave 7.97 ps, as sign-off did.

The derivative's route stage now reads the constraints again on the global routes, ahead of
their repair, and the extracted reports read them between two reads of the parasitics, as the
top has done since release 3.0. Sign-off's extraction also read the worst register path 0.7 ps
under the flow's (10.3 against 10.96 ps), and detailed routing took another 0.4 ps, so the
derivative keeps 12 ps of hold margin in place of 11. Release 3.0's tile reads its constraints
as before and keeps its layout.

Top hold
--------

Sign-off read +6.5 ps at FF on ``u_control.u_core_regs.gen_delay_shadow[10].delay_bank[5]`` to
``u_combiner.capture_data[643]`` (scan input), and the flow +7.5 ps after its last round. The
flow repairs hold to 8 ps on the global routes. Detailed routing moved ends under that (6.8 and
7.5 ps on the extracted layout), and the round on the routed layout padded only ends under
6 ps, the four-beam top's setting, so it stopped there. That round now keeps the flow's 8 ps at
the derivative (a setting of the level, ``eco_hold_margin``). It padded three ends::

    hold ECO: u_combiner.capture_data[465]$_DFF_P_/SI at 6.8 ps, 1 delay cells
    hold ECO: gen_delay_line[9]...u_window.even_pair_data[3]$_SDFF_PP0_/SI at 7.5 ps, 1 delay cells
    hold ECO: gen_delay_line[10]...u_window.odd_pair_data[15]$_SDFF_PP0_/SI at 8.0 ps, 1 delay cells

The flow then read +8.1 ps and sign-off +7.9 ps (``fill_done`` to ``read_address[3]``, scan
input). On register paths sign-off reads about 1 ps under the flow's extraction, and on port
paths the reference register can move it by a few ps more, which the flow's 8 ps covers at
this top. Flat timing reads hold at the tiles' ports against the tiles' netlists (below).

Clock pin (B2-9)
----------------

The pin stood at x = 108.944 um under the core M7 strap centred at 108.972 um (108.700 to
109.244 um). The routed clock left M7 at once::

    NEW M7 ( 108944 16 ) ( * 3920 )
    NEW M6 ( 108944 3920 ) ( 110416 * )
    NEW M7 ( 110416 3920 ) ( * 102928 )

so it ran north over column 3's tile, not over the channel. The floorplan now places the pin
once the grid stands, on the M7 track at the middle of the channel's free part beside the strap
(x = 108.432 um, in 108.216 to 108.7 um). The routed top::

    NEW M7 ( 108432 16 ) ( * 108240 )
    NEW M6 ( 108432 108240 ) ( 110288 * )
    NEW M7 ( 110288 108240 ) ( * 117456 )

The clock leaves its pin on M7 and runs north over the channel to y = 108.24 um, in the spine,
then to the root at (119.868, 117.5) um. The router reported no violation.

Ingress edge registers (B2-10)
------------------------------

Column 0's west macro stood 0.54 um inside the column, with its halo 0.54 um of row from the
core's edge, and 146 of the 300 ingress pins face it. The edge registers, placed beside their
ports and legalized, went around the macro. The macro now stands 5.4 um farther in, which gives
5.94 um of row beside those pins (the floorplan of the top, Two-beam derivative, Delay-line
macros). ``scripts/ingress_distance.tcl`` (register centre to the port's inner edge) on the
routed tops::

    first pass: ingress edge registers: 300, 146 with a port facing a macro, median 8.2 um,
                farthest 20.6 um (u_ingress.edge_data[164]), 43 within 3 um
    closure:    ingress edge registers: 300, 146 with a port facing a macro, median 3.1 um,
                farthest 4.7 um (u_ingress.edge_data[243]), 132 within 3 um

The first pass's record gave 7.7 and 20.0 um by another measure. With the registers beside their
ports the ingress paths are short, and hold repair pads them: the rows beside the macro hold
474 of their 641.5 um of cells (74%). Sign-off's worst setup at the top is still an ingress path,
+22.95 ps (``ingress_valid[3]`` to ``u_ingress.edge_data[76]``) against +17.1 ps, and port skew
at SS is 10.5 ps of 33.3 against 14.1. The four-beam top, read by the same script, has its edge
registers a median 14.1 um and up to 28.7 um from their ports. That layout is release 3.0's and
was left as it is.

Configuration bus leaf
----------------------

The setting asks the bus's 15 registers to run 40 ps ahead. The flow took that lead against the
registers' own former leaf and chose the net up their column tree that came nearest, 21 ps
ahead of it. That leaf stood about 10 ps later than the tree's mean, and the routed clock report
read the leaf 11.4 ps ahead of the registers' mean at SS and 8.8 ps at FF. The flow now takes
the lead against the mean of the tree's registers, which the port budgets follow, and logs
every candidate. The levels are about 21 ps apart::

    configuration bus leaf: on clknet_6_2_0_clk_column_5, 25.0 ps ahead
    configuration bus leaf: on clknet_5_1_0_clk_column_5, 46.9 ps ahead
    configuration bus leaf: 15 registers from 469.5 ps to 421.0 ps, 46.9 ps ahead of the tree's
    registers, on clknet_5_1_0_clk_column_5

``make check-clock-report BEAMS=2`` now prints the lead against the setting::

    early leaf: 44.2 ps ahead of the registers' mean, setting 40.0 ps at SS
    early leaf: 24.5 ps ahead of the registers' mean, setting 40.0 ps at SS    (FF)

The four-beam top chose the same net as before (54.9 ps ahead of its tree's mean in the flow's
estimate) and kept its layout.

Review
------

A third reviewer read the changed sections of the plan and the floorplan notes with the
scripts and the routed top and found four low faults (Arborg-DBF design review, B2-15 to
B2-18): a tie between the two free parts beside the strap decided by floating-point rounding,
the room beside column 0's macro sized without the hold pads, the pin table's first-pass
ranges, and the tiles' registers standing 9 ps ahead of the tree's mean. All four are fixed in
the script or the notes. The tie-break change left the DEF byte-identical (68a9f07f).

Results
-------

Sign-off figures at SS for setup and FF for hold, in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - closure
     - run
   * - tile setup, hold
     - +20.2, +8.0
     - +20.5, +11.7
     - ``build/signoff/dbf_b2_tile``
   * - tile at 0.714 ns
     - +68.2, +8.0
     - +68.5, +11.7
     - ``build/signoff/rating_dbf_b2_tile``
   * - tile power, drop VDD and VSS
     - 9.99 mW, 0.201%, 0.184%
     - 9.98 mW, 0.201%, 0.185%
     - ``build/signoff/dbf_b2_tile``
   * - top setup, hold
     - +17.1, +6.5
     - +22.95, +7.9
     - ``build/signoff/dbf_b2_top``
   * - top at 0.714 ns
     - +65.1, +6.5
     - +70.95, +7.9
     - ``build/signoff/rating_dbf_b2_top``
   * - top power, drop VDD and VSS
     - 265.8 mW, 1.49%, 1.47%
     - 266.1 mW, 1.62%, 1.48%
     - ``build/signoff/dbf_b2_top``
   * - top port skew at SS, clock slew at TT
     - 14.1 of 33.3, 28.2 of 60
     - 10.5 of 33.3, 28.1 of 60
     - ``build/signoff/dbf_b2_top``
   * - flow, tile: global route, routed
     - +8.6/+11.1, +10.9/+10.7
     - +12.6/+12.0, +15.8/+12.3
     - the tile's stage reports
   * - flow, top: global route, after the last round
     - +13.4/+7.5 (last round)
     - +21.6/+8.5, +23.7/+8.1
     - the top's stage reports

The tile passed 28 checks and the top 30, with ``record`` written. The drop at the top's VDD
rose to 1.62% at a clock leaf by the west edge (``clkbuf_leaf_8_clk_column_0`` at x = 1.7 um),
where the ingress cells now stand together. Synthesis of the top gave 21,523 cells against
21,650, because it reads the tile's new timing view.

Release run
-----------

``make signoff`` with an empty build folder and an empty HOME, in a clean clone of e3037a5
beside the working checkout, ran both configurations side by side and gave, in 124 minutes::

    SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbf_top: 31 passed; not applicable: frozen, antenna, faults
    BEAMS=4: make signoff: every level and every own check passed
    SIGNOFF PASS dbf_b2_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbf_b2_top: 31 passed; not applicable: frozen, antenna, faults
    BEAMS=2: make signoff: every level and every own check passed
    make signoff: every level of both configurations and every own check passed

``lock`` passed at all four levels and ``record`` at both tops and both tiles. The four DEFs
were byte-identical to the working build's (derivative: tile 6d1f435f, top 68a9f07f) and to
release 3.0's (tile 247fdc67, top b6670341), and the sign-off figures equal those above and
release 3.0's (+23.4/+11.4 and +15.0/+3.7 ps, 22.91 and 562.6 mW). The derivative's
configuration finished first, since its layout took the lock first. The run shared the machine
with an 18-minute run of the derivative's own checks in the working build and, for its last
21 minutes, with CI (``.ci/run`` from a clean clone of d7007d9, which passed in 20.8 minutes).

Not done
--------

- The four-beam top's edge registers were not moved (see above).
- The tiles of columns 1 to 4 now receive their clock about 20 ps before those of columns 0
  and 5 at SS (tile pins 196.3 to 234.5 ps, against 212.0 to 233.9 ps in the first pass). The
  sign-off clock checks and the flat timing passed. We did not trace which trunk pads moved.
