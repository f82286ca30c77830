Arborg-DBF integration notes
============================

``dbf_top`` is a hard block of 397.872 by 318.06 um on ASAP7 for one polarization of the radio
unit. It contains twelve hardened tiles (``dbf_tile``, instances ``u_tile_0`` to
``u_tile_11``) and 24 ``fakeregfile_64x64`` delay-line macros. Signals route on M1 to M7, and
M8 and M9 carry only supply. These notes give the chip team what it needs to place, power,
time and test the block. The function, the registers and the timing of every port are
specified in the design plan (Arborg-DBF design plan) and the interface notes (Arborg-DBF
interface). The block that these notes describe is release 3.0, which runs at 1.50 GHz
(0.666 ns) and meets the specification's 1.40 GHz with the same layout. What is open stands
in the README (Arborg-DBF, What is closed and what is open) and in ``signoff/pending``.

Release 3.0 for the chip
------------------------

- The core clock may run at 0.666 ns. The block's timing views are release 3.0's and must
  replace release 2.1.1's, since every cell inside the block moved. Port delays, the APB
  clock and the scan clock are unchanged.
- REVISION reads 0x00000030 (MAJOR 3, MINOR 0, METAL 0). STROBE in CTRL bit 2 is part of the
  base design.
- Outline, pins and their layers, keep-out, bumps and the supply grid are release 2.1's, so
  the block drops into release 2.1.1's place in the floorplan.
- In function mode ``scan_out`` shows the last stage of its chain, which the layout sets and
  which release 3.0 changed; its value is not specified there.
- Static drop on VDD is 2.12% at the top and 0.187% in a tile (estimate), within the block's
  2.5% share of the 3% limit. Power on the steered run is 562.6 mW at TT (estimate).

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/dbf_tile`` and
``build/handoff/dbf_top`` from the routed databases, after the layout targets are up to
date. Each folder has a ``SHA256SUMS`` file. The tile's views are the ones that the top was
built and timed with. Release 2.1.1's top views come from the routed database of its metal
fix, at release 2.1.1's commit, and release 3.0's from its own routed databases.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dbf_top.gds``, ``dbf_tile.gds``
     - final layout with the kit's cell layouts merged in. The top's contains the tile's.
       The 24 macros have no layout in the kit and are empty cells in the top's GDS.
   * - ``dbf_top.lef``, ``dbf_tile.lef``
     - abstracts of the routed blocks (outline, pins, obstructions)
   * - ``dbf_*_slow.lib``, ``dbf_*_typical.lib``, ``dbf_*_fast.lib``
     - timing models in function mode at SS, TT and FF, each written in a session of its own.
       The top's models read the tile's model of the same corner and the macro's typical view.
   * - ``dbf_top.v``, ``dbf_tile.v``
     - routed netlists with the scan chains stitched, without fill and tap cells. The top
       instantiates ``dbf_tile`` and ``fakeregfile_64x64`` as cells.
   * - ``dbf_top.model0.spef``, ``dbf_tile.model0.spef``
     - parasitics of model 0 of the platform's ``rcx_patterns.rules``, the only model that
       the file holds, so there is one extraction corner. It serves all three timing corners.
   * - ``dbf_*.func.sdc``, ``dbf_*.shift.sdc``
     - the constraints of each mode, as ``constraints/`` holds them

The SPEF files are extracted again in the hand-off. They hold the same nets with the same
total capacitance as the flow's ``6_final.spef`` (20.40 pF in the tile and 105.83 pF in the top
of release 2.1).

The SDC files source ``/opt/signoff/sdc.tcl`` for the helper ``at_mean_arrival``. It gives
each port delay as ``-clock C -reference_pin P`` for the port's clock C, where P is the clock
pin of the register whose arrival is nearest the mean arrival of C at the block's registers.
Outside our tools, that helper must be provided or replaced by a fixed reference pin.

Ports
-----

Positions are pin centres in the block's own coordinates, read from the routed DEF.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - width
     - clock
     - edge
     - layers
     - place (um)
   * - ``ingress_data``, ``ingress_valid``
     - in
     - 288, 12
     - ``clk``
     - west
     - M4, M6
     - y 120.8 to 198.5
   * - ``egress_data``, ``egress_valid``
     - out
     - 128, 4
     - ``clk``
     - east
     - M4, M6
     - y 145.4 to 180.0
   * - ``clk``
     - in
     - 1
     -
     - south
     - M7
     - x 162.768
   * - ``pclk``
     - in
     - 1
     -
     - south
     - M7
     - x 331.792
   * - ``rst_n``, ``presetn``
     - in
     - 1, 1
     - async
     - south
     - M7
     - x 351.248, 341.008
   * - ``sym_strobe``
     - in
     - 1
     - ``clk``
     - south
     - M7
     - x 355.856
   * - APB inputs (``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``,
       ``pprot``)
     - in
     - 12, 1, 1, 1, 32, 4, 3
     - ``pclk``
     - south
     - M5, M7
     - x 328.7 to 356.9
   * - APB outputs (``prdata``, ``pready``, ``pslverr``)
     - out
     - 32, 1, 1
     - ``pclk``
     - south
     - M5, M7
     - x 332.3 to 341.5
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - M5
     - x 351.612
   * - ``scan_in``
     - in
     - 16
     - ``clk``, chain 15 ``pclk``
     - south
     - M5, M7
     - x 356.9 to 396.8
   * - ``scan_out``
     - out
     - 16
     - ``clk``, chain 15 ``pclk``
     - south
     - M5, M7
     - x 351.8 to 355.8
   * - ``VDD``, ``VSS``
     - supply
     -
     -
     - top face
     - M9
     - straps, see Power

``pprot`` is accepted and not read, because the register file has no secure or privileged
space.

Budgets
-------

The budgets below are those of ``constraints/dbf_top.func.sdc`` and
``constraints/dbf_top.shift.sdc``. The functional ones are also the sign-off limits
(``signoff/dbf_top.limits.toml``). Every delay counts from the mean clock arrival at the
block's registers, as above. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output
drives 5 fF. The clocks carry 21 ps of setup and 8 ps of hold uncertainty, and cells and
wires a derate of 5% early and late (10% on the macros, see SRAM model).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - function, max / min (ps)
     - shift, max / min (ps)
   * - ``ingress_data``, ``ingress_valid`` (input delay)
     - ``clk``
     - 290 / 0
     - 290 / 0
   * - ``sym_strobe`` (input delay)
     - ``clk``
     - 320 / 0
     - 320 / 0
   * - ``egress_data``, ``egress_valid`` (output delay)
     - ``clk``
     - 360 / 0
     - 360 / 0
   * - APB inputs (input delay)
     - ``pclk``
     - 5,000 / 0
     - 5,000 / 0
   * - APB outputs (output delay)
     - ``pclk``
     - 5,000 / 0
     - 5,000 / 0
   * - ``scan_in[14:0]`` (input delay)
     - ``clk``
     - 290 / 0
     - 4,000 / 0
   * - ``scan_in[15]`` (input delay)
     - ``pclk``
     - 290 / 0
     - 4,000 / 0
   * - ``scan_out[14:0]`` (output delay)
     - ``clk``
     - 360 / 0
     - 4,000 / 0
   * - ``scan_out[15]`` (output delay)
     - ``pclk``
     - 360 / 0
     - 4,000 / 0
   * - ``rst_n``, ``presetn``
     - none
     - 666 to the synchronizer, no hold
     - 666 to the synchronizer, no hold
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

In function ``clk`` has a period of 666 ps (714 ps before release 3.0) and ``pclk`` of 10 ns. In shift both run at 10 ns,
so the functional ports keep their functional budgets against a far longer period. The
scan ends are live paths in function, so they carry the ingress and egress budgets there.
Sign-off holds every port in shift to at least 290 ps in and 360 ps out (the block's
sign-off configuration).

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous, and every crossing between them is inside the control
unit. The core clock enters on M7 at the foot of the channel between tile columns 2 and 3 and
runs to a root at the centre of the spine. ``pclk`` reaches only the control unit. The
insertion delays that the top's models state at their smallest input slew are:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ps)
     - typical (ps)
     - fast (ps)
   * - ``clk``, latest register
     - 437.6
     - 329.3
     - 269.8
   * - ``pclk``, latest register
     - 110.5
     - 87.5
     - 74.6

Both resets are active low, assert asynchronously and are released through two-flop
synchronizers of their own. The design plan (Arborg-DBF design plan, Clocks, resets and
crossings) and the interface notes (Arborg-DBF interface, Errors and Where requests meet) give
the detail. In short:

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - what it alone does
   * - ``rst_n``
     - 20 ns
     - clears the datapath, the delay-line fill counters, every core-side setting, the
       commit, lock and swap counter, and the bridge's core side. Ingress samples and
       ``sym_strobe`` are ignored. The APB side keeps answering, ends every access to a
       core-side register with PSLVERR at once and shows STATUS.CORE_RESET high.
   * - ``presetn``
     - 30 ns
     - clears the APB side of the register file and the bridge. The datapath keeps running
       on its active settings, and ``pready`` stays low until the APB side leaves reset.

After ``rst_n`` is released the units leave reset on edge R + 3, and ingress samples are
accepted from edge R + 4 on, where R is the first edge at which the synchronizer samples
``rst_n`` high. Egress data is zero while its valid is low, and the delay lines give invalid
samples until every word has been written once.

Scan
----

The top has sixteen chains, chain k running from ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 14 carry the ``clk`` domain, each with three or four of the tiles' 48 chains and at least
eight of the top's own flops at its ends. Chain 15 carries the ``pclk`` domain alone. No chain
crosses between the clocks or ends on a synchronizer's first stage. The 32 flops of the reset
synchronizers and the reset fan-out keep their asynchronous resets and are in no chain.
Neither are the free spare registers of the top and the tiles, which have their clock, data,
scan input and scan enable tied low. The one spare register that release 2.1.1 uses, the
STROBE flag ``spare_21_SDFHx1_1``, is a stage of chain 11, between two window registers of
delay line 10.

Shift is entered by holding ``scan_en`` high and clocking ``clk`` and ``pclk`` at 10 ns or
slower. ``scan_en`` selects every flop's scan input and opens every clock gate through its
test enable. Every stage inverts, since the scan flop has only QN, so a chain of odd length
inverts the pattern. The scan shift simulation (``make check-scan-shift``) traced and shifted every chain of the
routed top of release 2.1.1. The core chains hold 3,530 to 3,534 stages (a spread of 0.1%),
chain 15 holds 88, and chains 2, 3, 7, 8, 11, 12 and 13 invert. Chain 11 holds 3,531, one more
than in release 2.1, where it did not invert.

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare cells for a fix in metal and vias alone (Arborg-DBF
design plan, Spare cells). Each cluster holds two SDFHx1, three each of NAND2x1, NOR2x1 and
INVx1, one each of AOI21x1, OAI21x1, AOI22x1, AO22x1, XOR2x2 and BUFx2, and a TIEHIx1 and a
TIELOx1, all LVT. A further TIELOx1 of the cluster (``spare_NN_tieoff``) ties every spare
input, the registers' clock and data included, on the net ``spare_NN_tie``. Spare outputs
are open.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - where
   * - tile (each of 12)
     - 24
     - 456
     - a 4 by 6 grid, one column at the centre of each beam's band
   * - top
     - 46
     - 874
     - the spine's macro rows at each tile column's centre and at each channel's centre, three
       at the ingress, and a 3 by 7 grid over the strip east of the tiles

Every spare and tie-off is named ``spare_NN_CELL_K`` or ``spare_NN_tieoff`` and is
dont_touch and LOCKED in the routed databases. The placement stage of each level lists them
in ``spares.tsv`` of its build folder, and ``make check-spares`` compares the routed
databases with those lists.

The top's REVISION register (Arborg-DBF interface, Revision) takes its 12 bits from the tie
cells ``u_control.u_apb_regs.u_revision.gen_bit[b]``, each with a tie of the other level,
``spare_revision_b``, in the next site.

Release 2.1.1 is a metal-only change on release 2.1's top (Arborg-DBF design plan, Release 2.1.1).
Its masks differ from release 2.1's on six layers alone, by ``make check-layers`` on the two
GDS files. Every base layer, M1, M5 to M9 and the vias above V3 are the same, and the tile is
release 2.1's.

.. list-table::
   :header-rows: 1

   * - layer
     - GDS
     - shapes only in release 2.1
     - shapes only in release 2.1.1
   * - V1
     - 21/0
     - 92
     - 102
   * - M2
     - 20/0
     - 119
     - 124
   * - V2
     - 25/0
     - 129
     - 224
   * - M3
     - 30/0
     - 56
     - 294
   * - V3
     - 35/0
     - 27
     - 430
   * - M4
     - 40/0
     - 10
     - 203

It uses 13 spares of the top, in clusters 19, 21 and 23 of the east strip's middle row, and the
revision tie of bit 8. ``build/dbf_top_eco/spares_used.tsv`` lists each with its pins' nets,
and ``patch_record.txt`` beside it the clock tap, the scan link and the scan-enable net.

A further metal-only change starts from release 2.1.1's routed database, built at its commit
ff93c83 whose patch stage, gate list and layer comparison it reuses, in the same way:

- Write the new gates into a gate list like ``flow/dbf_top_eco/gates.txt``: each gate's cell,
  its pins' nets and its function, taking inputs from nets whose wiring stays on the layers
  that the change may use.
- The patch script takes for each gate the nearest spare of its kind whose output is open,
  so spares that an earlier change used are never taken again. It clears dont_touch only for
  the moment of each edit, frees only the tied inputs that a gate uses, and records the
  spares. A spare register is clocked from an ungated leaf of the core tree and stitched into
  the nearest core chain link.
- To flip a revision bit, move its load from the bit's tie to ``spare_revision_b``, or back.
  Raise METAL by one for each such change.
- The touched nets are routed with every other net held as a fixed obstacle, and the splice
  fails if any other net, cell or pin of the DEF differs. Then sign-off runs on the new layout
  with [frozen] against the start, and ``make check-spares`` reports how far every cell is from
  the free spares that are left. After release 2.1.1, 1,380 cells around the control unit
  have only three free spare registers within 40 um, and the nearest free AO22x1 of any
  cell can be 49.7 um away.

Power
-----

``VDD`` and ``VSS`` are pins on M9 only: groups of three straps 1.6 um wide and 5 um apart,
one group under each bump column, running the height of the core. The straps of a column that
meets the keep-out stop at its south edge. The grid comes down through M8, M7 and M6 to the
tiles' M5 supply pins and the top's own rails. M8 and M9 carry nothing else.

We take the chip's bumps to sit on a 50 um grid for each rail, with 16 um pads. The VDD bumps
stand at x = 39.03 + 50i and y = 48.69 + 50j um, the VSS bumps half a pitch further west and
south, and a bump whose pad would overlap the keep-out is left out. ``flow/dbf_top/bumps.toml``
lists the bumps that the last floorplan wrote, each as nine points 2 um apart on each strap
under the pad, in the form of sign-off's power sources. The IR estimate below rests on these bumps, so
the chip's bumps must land on them.

Keep-out
--------

The square from (327.872, 248.06) to (397.872, 318.06) um, 70 by 70 um at the north-east
corner, is kept for the chip's process and thermal monitor. It holds no rows and no cells,
and routing blockages bar M1 to M5, M8 and M9 there. Only M6 and M7 may cross it, and the
block's M6 and M7 supply straps do.

The abstract shows this. Its obstructions cover the whole die on every layer that the block
uses, but on M1 to M5, M8 and M9 they leave the square open. M6 and M7 stay obstructed over
it. The LEF outline is still the full rectangle, since the kit's technology LEF defines no
overlap layer to cut the corner out, so the chip's floorplan must let the monitor overlap
the block in that square.

IR drop
-------

The 3% static drop is shared out as 0.5% for the tile and 2.5% for the top, as the
specification's limits give it. Both levels meet their shares in sign-off. From release 2.1,
sign-off takes the power at TT (0.70 V) over the steered run's window, in which every section
of every beam works, and feeds the top's grid at the bump points of ``flow/dbf_top/bumps.toml``.
It gives each macro the 3 mW that the specification sets for drop analysis on top of the 5.7 mW
that the SRAM's typical view gives behind its clock gates, so it draws 8.7 mW a macro, and it
draws each macro's and each tile's current at one line through its centre. The result is an
estimate.

.. list-table::
   :header-rows: 1

   * - level and rail
     - sign-off
     - own estimate
     - share
   * - tile, VDD
     - 0.20% (1.4 mV)
     - 0.202% (1.41 mV)
     - 0.5%
   * - tile, VSS
     - 0.18% (1.2 mV)
     - 0.196% (1.38 mV)
     - 0.5%
   * - top, VDD
     - 1.91% (13.3 mV at ``u_tile_7``)
     - 0.844% (5.91 mV, each macro at 3 mW)
     - 2.5%
   * - top, VSS
     - 1.81% (12.7 mV at ``u_tile_0``)
     - 0.711% (4.98 mV)
     - 2.5%
   * - tile and top added, VDD and VSS
     - not added
     - 0.381% and 0.353%
     - 3%

The sign-off figures are from the recorded runs of release 2.1 in the working build
(``build/signoff/dbf_tile`` and ``build/signoff/dbf_top`` of whole sign-off runs with
``--record`` on commit 0a0be25). On release 2.0's layouts the steered run read 2.61% on VSS
at the tiles, which the denser M6 straps over the tiles of release 2.1 brought down (Power of
release 2.0 on the steered run). The own estimate
(``make check-ir``) reads each instance's power from those runs' power reports, takes each
macro at the specification's 3 mW alone, solves the routed tile from the top's feed vias and
the routed top from the bump points, and adds the tile's drop to the top's at the worst tile.
It reads the top's drop at a tile with the tile's own M5 straps left to the tile level. With
the macro figure added as sign-off adds it, the estimate gave sign-off's 38.8 mV on the fifth
whole run's layout of release 1.0 (runs/dbf_top_ir.rst).

SRAM model
----------

The kit ships only a typical Liberty view of ``fakeregfile_64x64``, which gives a read 218 ps
after the clock and 50 ps of setup and hold. We time the macro at every corner with that view
and a cell derate of 10% in place of 5%, so every figure on a path through a macro is an
estimate. That covers the macros' read and write paths, the window select after them and the
hold repair into their pins. The kit's simulation model has the wrong ports, so the testbench
and the netlist checks use our own (``models/fakeregfile_64x64.sv``), written to the LEF's pin
names. The macros have no layout, and their power for the IR estimate is the assumed 3 mW
each. The chip must supply the real memory's views and check these figures against them.

Checks of the views
-------------------

``make handoff-check`` reads the views back:

- Each LEF against its routed DEF: outline, every pin's name, direction, use, layer and
  shape, that every routed point of the layout lies under an obstruction or a pin of its
  layer, and that no obstruction covers a routing blockage.
- Each netlist against the RTL by equivalence, with ``make tile-equiv`` and ``make top-equiv``
  run on the hand-off netlists (scan enable low, the scan outputs left out, the tiles as black
  boxes at the top).
- The top's netlist with the tile's model of each corner: every cell links, every arc of the
  tile's model lands on every tile, every port of the model has an arc (``scan_en`` aside,
  which function holds low), and every other tile pin lies on a timed path.

On the views of release 2.0 every check passed, the equivalence of both hand-off netlists
among them. Their read-back timing (function mode, extracted parasitics) gave:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - slow
     - +21.8
     - +5.9
   * - typical
     - +111.3
     - +8.1
   * - fast
     - +155.1
     - +5.0

``make handoff-check-case`` shows that each check fails on a bad input: a copy of the tile's
LEF with ``in_valid[1]`` moved 0.5 um east, a copy of its slow model without the arcs of
``out_valid[1]``, and the equivalence target's own bad netlist (an AND gate turned into an OR).

What was not checked
--------------------

- The timing models are written in function mode only. Shift is timed by the SDC of that mode
  on the netlist and parasitics.
- The top's models leave out the timing exceptions that use ``-to`` or ``-through`` (the
  crossings between ``clk`` and ``pclk``), which can make them tighter than the block.
- The LEF check compares points of the routed shapes, not whole wires, and does not look at
  vias between layers. The abstract obstructs the threshold-voltage layers over the keep-out
  too.
- There is one extraction corner, so the slow and fast models use the same parasitics.
- The hand-off does not run DRC, LVS or sign-off itself. Their state is that of the README
  and ``signoff/pending``.
