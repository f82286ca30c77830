Tile floorplan
==============

The tile ``dbf_tile`` is a tall rectangle whose pins all sit on its south edge, which faces the
spine of the top. Each beam owns a vertical band of a quarter of the core. Inside a band the
all-pass pipeline climbs from the input register at the south edge to the output register at
the north edge, and every register word lies across the band in bit order. These notes derive
the sizes that the floorplan and placement scripts use.

Core
----

The synthesis of release 2.0 and 2.1 at SS gives 20,200 cells and 3,526 registers in 3,119.8
um2. Release 1.1 gave 20,086 cells and 3,514 registers, and the product gates added 12 zero flags
and their gates and decodes. The first
full-size synthesis gave 20,537 cells and 3,802 registers, of which 288 held product bits that
never reach a result. They were taken out of the RTL after freeze
(runs/dbf_tile_constant_registers.rst). Every register becomes a scan flop after the floorplan. An SDFHx1 is 0.3645 um2 against
0.2916 um2 for the DFFHQNx1 that it replaces, so the cells to place come to
3,119.8 + 3,526 x 0.0729 = 3,376.9 um2. From release 2.1 the 24 spare clusters (Arborg-DBF
design plan, Spare cells) add 24 x 2.26 = 54.2 um2, 3,431.1 um2 in all.

- At 68% utilization the core needs 3,431.1 / 0.68 = 5,046 um2.
- A 1:2.5 core of that area is 44.93 um wide. We round the width up to four sites, 44.928 um.
- A margin of 1.08 um (4 rows, 20 sites) on every side gives a die 47.088 um wide. The die keeps
  1:2.5 exactly, so it is 117.72 um high (5,543 um2).
- The rows fill the core's height in pairs: 426 rows of 0.27 um, 115.02 um. The core is then
  44.928 by 115.02 um at 66.4% utilization.

Release 2.0's tile was 46.872 by 117.18 um by the same rule, without spares.
Release 1.1's tile was 46.656 by 116.64 um by the same rule.

On the first outline (45.36 um wide), a core 0.648 um narrower came to 68.0%, but it left one
M2 edge over its adjusted capacity at global route, beside the saturation logic of beam 3 at
the east edge, so we keep the core that the rounding up gives. Taps, port buffers and repair
bring the routed tile of release 2.1 to 22,008 cells (21,528 without the spares and their
tie-offs) of 3,568.9 um2, 69.1% of the rows. The script computes the core from the netlist each
time, so a change of the RTL moves the outline with it.

Pins
----

The 277 signal pins are spread evenly over the core's width on the south edge, at
44.712 / 277 = 0.161 um. With the supply pins the abstract has 279. Neighbours alternate between M5 and M3, the two vertical layers, so
pins on one layer stand 0.33 um apart (9 tracks of M3, 7 of M5). Each pin is snapped to its
layer's nearest track.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
     - count
   * - beam 0
     - ``in_data[23:0]``, ``in_valid[0]``, ``in_swap[0]``, ``out_data[31:0]``, ``out_valid[0]``,
       ``out_swap[0]``, each bus from bit 0 up
     - 60
   * - beam 1
     - the same for beam 1
     - 60
   * - control, west
     - ``rst_n``, ``scan_en``, ``cfg_valid``, ``cfg_write``, ``cfg_addr[3:0]``, ``cfg_wdata[9:0]``
     - 18
   * - clock
     - ``clk``, on M5 at x = 23.436 um, the centre of the die
     - 1
   * - control, east
     - ``cfg_rdata[9:0]``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 18
   * - beams 2 and 3
     - as beams 0 and 1
     - 120

Each beam's pins lie under its own band, so the top's pair registers and capture registers of
that beam sit directly below the band that uses them.

Power grid
----------

The rails on M1 and M2 follow the rows. Pairs of VDD and VSS straps on M5, 0.12 um wide and
0.072 um apart, repeat every 2.976 um (15 pairs). The M5 straps are the tile's supply pins,
and the top connects to them from its M6 straps. Signals route on M2 to M5.

Port budgets
------------

The inputs come from the pair registers in the spine, within about 60 um of the south edge,
and the outputs go to the combiner's capture registers right next to the tile. Both ends are
registers on the same tree, so we give each side of the boundary 40% of the period:

- input and output delay, late: 0.40 x 714 = 285.6 ps, counted from the mean clock arrival at
  the tile's registers. That leaves 714 - 285.6 - 21 = 407 ps inside the tile for a port path,
  of which the clock-to-output of a scan flop (about 160 ps at SS into a long net) and 100 um of
  buffered wire use about 310 ps.
- input delay, early: 20 ps, the clock-to-output of the spine register at FF (about 38 ps)
  less 18 ps for the skew between the top's tree and the tile's.
- output delay, early: -10 ps, the hold time of the capture register at FF (about 7 ps) with a
  little margin.
- every input is driven by a ``BUFx2_ASAP7_75t_L``, and every output drives 5 fF (about 20 um
  of M4 and one flop input).

The shift mode uses the same shares of its 10 ns period.

Slice plan
----------

The datapath registers are placed by script before global placement and locked there. The
generator (``flow/dbf_tile/slice_plan.tcl``) reads the register record of synthesis, writes
``slice_plan.csv`` (instance, beam, word, bit, row, site) into the build folder, and the placement
script places and locks every listed flop at its site.

- A beam's band is 44.712 / 4 = 11.18 um wide and holds 29 slice columns of 0.385 um, one for
  each bit weight from 2^-9 (the lowest product bit) to 2^19. A state word (18 bits) takes
  columns 9 to 26, a carry-save product columns 3 to 28 (the lower bits never reach a result
  and have no register), an input sample columns 11 to 22,
  and a Booth-coded coefficient (15 bits) columns 7 to 21, under the partial product rows that
  it selects.
- The bits of a word are staggered over six rows by their column across the whole core, so
  flops in one row stand 2.31 um apart. That leaves room for each to grow to SDFHx3 where it
  stands. A word takes 6 rows (1.62 um).
- The 42 words of a beam take 252 of the 426 rows. The other 174 rows are shared out as gaps
  between stages by the logic that each gap holds: 1.6 units for a Booth product and its
  compressor tree, 1 unit for a section sum, 2.6 for the recursion's product and sum together,
  which gives 15.7 rows a unit.

.. list-table::
   :header-rows: 1

   * - stage (both phases)
     - words
     - first row
     - height (um)
   * - input
     - ``x_even``, ``x_odd``, ``x_last``
     - 3
     - 0.8
   * - u product
     - ``coefficient_u.booth``, product sum, carry and addend of ``section_u_even`` and ``_odd``
     - 46
     - 12.4
   * - u sum
     - ``section_u_*.result``, ``u_last``
     - 103
     - 27.8
   * - v product
     - ``coefficient_v.booth``, ``section_v_*`` product and addend
     - 146
     - 39.4
   * - v sum
     - ``section_v_*.result``, ``v_last_even``, ``v_last_odd``
     - 203
     - 54.8
   * - w product
     - ``coefficient_w.booth``, ``section_w_*`` product and addend
     - 252
     - 68.0
   * - w sum
     - ``section_w_*.result``
     - 309
     - 83.4
   * - recursion product
     - ``coefficient_y.booth``, ``recursion_*.product_sum``, ``product_carry``
     - 324
     - 87.5
   * - recursion sum
     - ``recursion_*.y``
     - 394
     - 106.4
   * - output
     - ``out_even``, ``out_odd``
     - 410
     - 110.7

The long wire of a beam is its output bus, which runs from the north end of the band to the
pins, because the port path has the most time to spare. The valid and swap flags and the
configuration registers are not listed and are placed by the placer. All 3,304 listed
registers of the present RTL are in the plan.

Scan
----

Every flop is swapped for its SDFH twin after the floorplan, with the enable on ``scan_en``.
After a first global placement the flops are split by x into four strips of equal count, one
per chain. A chain climbs the west half of its strip and comes down the east half, so both of
its ends are near the scan pins at the centre of the south edge. The chains hold 881 or 882
flops, and each stage inverts, since the SDFH has only QN. The clock gates stay as the RTL
instantiates them, with their test enable on ``scan_en``.

The layout flow leaves ``scan_en`` free so that repair builds its buffer tree and the shift
paths get hold repair. The function and shift modes of sign-off hold it at 0 and 1.

Results
-------

The figures of the first full-size layout are in its run record (Tile layout, first full-size
run). Release 2.0's recorded sign-off run of the tile in the working build (commit 141fa25)
gave these, and the release run from a clean clone repeats them (Power of release 2.0):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
   * - die, core
     - 46.872 x 117.18 um, 44.712 x 115.02 um
   * - placed cells, cell area, utilization
     - 21,628, 3,516.5 um2, 69.0%
   * - setup (SS), hold (FF)
     - +21.6 ps, +11.6 ps
   * - power (TT, workload)
     - 11.57 mW
   * - static drop, sign-off
     - 0.18% VDD, 0.20% VSS
   * - static drop, own estimate
     - 0.196% VDD (1.37 mV), 0.245% VSS (1.71 mV)
   * - scan chains
     - four of 881 to 882 stages
