Arborg-DBF integration notes
============================

``dbf_top`` is a hard block of 397.872 by 318.06 um on ASAP7 for one polarization of the radio
unit. It contains twelve hardened tiles (``dbf_tile``, instances ``u_tile_0`` to
``u_tile_11``) and 24 ``fakeregfile_64x64`` delay-line macros. Signals route on M1 to M7, and
M8 and M9 carry only supply. These notes give the chip team what it needs to place, power,
time and test the block. The function, the registers and the timing of every port are
specified in the design plan (Arborg-DBF design plan) and the interface notes (Arborg-DBF
interface). Release 3.0 of this four-beam block runs at 1.50 GHz (0.666 ns) and meets the
specification's 1.40 GHz with the same layout. The sections before Two-beam derivative
describe the four-beam design of release 3.0, unless they name an earlier release. The
two-beam derivative, whose first release will be release 3.1, follows in its own section, and
What was not checked holds for both. What is open stands in the README (Arborg-DBF, What is
closed and what is open) and in ``signoff/pending``.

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

For the four-beam design ``make handoff`` gathers the views of both levels into
``build/handoff/dbf_tile`` and ``build/handoff/dbf_top`` from the routed databases, after the
layout targets are up to date. Each folder has a ``SHA256SUMS`` file. The tile's views are the
ones that the top was built and timed with. Release 2.1.1's top views come from the routed
database of its metal fix, at release 2.1.1's commit, and release 3.0's from its own routed
databases.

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

The four-beam top keeps release 2.1's pins in release 3.0. Positions are pin centres in the
block's own coordinates, read from the routed DEF.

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

The budgets below hold for both configurations. They are those of
``constraints/dbf_top.func.sdc`` and ``constraints/dbf_top.shift.sdc``, which the two-beam
derivative reads too. The functional ones are also the sign-off limits
(``signoff/dbf_top.limits.toml`` and ``signoff/dbf_b2_top.limits.toml``). Every delay counts
from the mean clock arrival at the block's registers, as above. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output drives 5 fF. The clocks carry 21 ps of setup and 8 ps of
hold uncertainty, and cells and wires a derate of 5% early and late (10% on the macros, see SRAM
model).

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

In function ``clk`` has a period of 666 ps (714 ps before release 3.0) and ``pclk`` of 10 ns. In
shift both run at 10 ns, so the functional ports keep their functional budgets against a far
longer period. The scan ends are live paths in function, so they carry the ingress and egress
budgets there. Sign-off holds every port in shift to at least 290 ps in and 360 ps out (the
block's sign-off configuration).

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous, and every crossing between them is inside the control
unit. In the four-beam top the core clock enters on M7 at the foot of the channel between
tile columns 2 and 3 and runs to a root at the centre of the spine. ``pclk`` reaches only the
control unit. The insertion delays that release 2.0's top models state at their smallest input
slew are:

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

The resets behave the same in both configurations. Both are active low, assert asynchronously
and are released through two-flop synchronizers of their own. The design plan (Arborg-DBF design
plan, Clocks, resets and crossings) and the interface notes (Arborg-DBF interface, Errors and
Where requests meet) give the detail. In short:

.. list-table::
   :header-rows: 1

   * - reset
     - least length
     - what it alone does
   * - ``rst_n``
     - 20 ns
     - clears the datapath, the delay-line fill counters, every core-side setting, the
       commit, lock and swap counter, and the bridge's core side. Ingress samples and
       ``sym_strobe`` are ignored. The APB side keeps answering and, while it sees the core
       in reset (Arborg-DBF interface, Errors), ends every access to a core-side register
       with PSLVERR at once and shows STATUS.CORE_RESET high.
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

The four-beam top has sixteen chains, chain k running from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 carry the ``clk`` domain, each with three or four of the tiles' 48 chains and at
least eight of the top's own flops at its ends. Chain 15 carries the ``pclk`` domain alone. No
chain crosses between the clocks or ends on a synchronizer's first stage. The 32 flops of the
reset synchronizers and the reset fan-out keep their asynchronous resets and are in no chain.
Neither are the free spare registers of the top and the tiles, which have their clock, data,
scan input and scan enable tied low. The one spare register that release 2.1.1 uses, the STROBE
flag ``spare_21_SDFHx1_1``, is a stage of chain 11, between two window registers of delay line
10.

Shift is entered by holding ``scan_en`` high and clocking ``clk`` and ``pclk`` at 10 ns or
slower. ``scan_en`` selects every flop's scan input and opens every clock gate through its test
enable. Every stage inverts, since the scan flop has only QN, so a chain of odd length inverts
the pattern. The scan shift simulation (``make check-scan-shift``) traced and shifted every
chain of the routed top of release 2.1.1. The core chains hold 3,530 to 3,534 stages (a spread
of 0.1%), chain 15 holds 88, and chains 2, 3, 7, 8, 11, 12 and 13 invert. Chain 11 holds 3,531,
one more than in release 2.1, where it did not invert. In release 3.0 the core chains hold 3,529
to 3,532 stages and chain 15 holds 88 (``make check-scan-shift`` on the release layouts).

Spare cells and metal-only changes
----------------------------------

Both levels of the four-beam design carry clusters of spare cells for a fix in metal and vias
alone (Arborg-DBF design plan, Spare cells). Each cluster holds two SDFHx1, three each of
NAND2x1, NOR2x1 and INVx1, one each of AOI21x1, OAI21x1, AOI22x1, AO22x1, XOR2x2 and BUFx2, and
a TIEHIx1 and a TIELOx1, all LVT. A further TIELOx1 of the cluster (``spare_NN_tieoff``) ties
every spare input, the registers' clock and data included, on the net ``spare_NN_tie``. Spare
outputs are open.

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

In the four-beam top ``VDD`` and ``VSS`` are pins on M9 only. The M9 straps are 2.0 um wide,
in pairs of VDD and VSS at a pitch of 6.0 um, and run the height of the core. The straps that
meet the keep-out stop at its south edge. The grid comes down through M8, M7 and M6 to the
tiles' M5 supply pins and the top's own rails. M8 and M9 carry nothing else (Top floorplan,
Power grid).

We take the chip's bumps to sit on a 50 um grid for each rail, with 16 um pads. The VDD bumps
stand at x = 36.436 + 50i and y = 46.53 + 50j um, the VSS bumps half a pitch further west and
south (x = 11.436 + 50i and y = 21.53 + 50j um), and a bump whose pad would overlap the
keep-out is left out. That leaves 44 VDD and 47 VSS bumps. ``flow/dbf_top/bumps.toml``
lists the bumps that the last floorplan wrote, each as nine points 2 um apart on each strap
under the pad, in the form of sign-off's power sources. The IR estimate below rests on these
bumps, so the chip's bumps must land on them.

Keep-out
--------

In the four-beam top the square from (327.872, 248.06) to (397.872, 318.06) um, 70 by 70 um at
the north-east corner, is kept for the chip's process and thermal monitor. It holds no rows and
no cells, and routing blockages bar M1 to M5, M8 and M9 there. Only M6 and M7 may cross it, and
the block's M6 and M7 supply straps do.

The abstract shows this. Its obstructions cover the whole die on every layer that the block
uses, but on M1 to M5, M8 and M9 they leave the square open. M6 and M7 stay obstructed over
it. The LEF outline is still the full rectangle, since the kit's technology LEF defines no
overlap layer to cut the corner out, so the chip's floorplan must let the monitor overlap
the block in that square.

IR drop
-------

The 3% static drop is shared out as 0.5% for the tile and 2.5% for the top, as the
specification's limits give it, in both configurations. The table below gives release 2.1's
four-beam figures, and release 3.0's are in Release 3.0 for the chip. Both levels meet
their shares in sign-off. From release 2.1, sign-off takes the power at TT (0.70 V) over the
steered run's window, in which every section of every beam works, and feeds the top's grid at
the bump points of ``flow/dbf_top/bumps.toml``. It gives each macro the 3 mW that the
specification sets for drop analysis on top of the 5.7 mW that the SRAM's typical view gives
behind its clock gates, so it draws 8.7 mW a macro, and it draws each macro's and each tile's
current at one line through its centre. The result is an estimate.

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
whole run's layout of release 1.0 (Top: static IR drop and the power grid).

SRAM model
----------

Both configurations use the same macro. The kit ships only a typical Liberty view of
``fakeregfile_64x64``, which gives a read 218 ps after the clock and 50 ps of setup and hold. We
time the macro at every corner with that view and a cell derate of 10% in place of 5%, so every
figure on a path through a macro is an estimate. That covers the macros' read and write paths,
the window select after them and the hold repair into their pins. The kit's simulation model has
the wrong ports, so the testbench and the netlist checks use our own
(``models/fakeregfile_64x64.sv``), written to the LEF's pin names. The macros have no layout,
and their power for the IR estimate is the assumed 3 mW each. The chip must supply the real
memory's views and check these figures against them.

Checks of the views
-------------------

``make handoff-check`` reads the views back, and ``make handoff-check BEAMS=2`` those of the
derivative:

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

Two-beam derivative
-------------------

The two-beam derivative ``dbf_b2_top`` is the same RTL built with ``DBF_TWO_BEAMS`` defined,
for a radio unit that forms two beams per polarization (Arborg-DBF design plan, Two-beam
derivative). It is a hard block of 293.76 by 234.9 um with twelve tiles (``dbf_b2_tile``,
34.344 by 85.86 um, instances ``u_tile_0`` to ``u_tile_11``) and 12 ``fakeregfile_64x64``
macros, one a subarray. Its data flow, edges, layers, clocks, resets and port budgets are the
four-beam block's, and this section gives what differs. It is release 3.1 (commit
e3037a5), and its figures are those of the closure (Two-beam derivative closure at
0.666 ns), whose layouts the release run rebuilt and signed off.

For the chip
~~~~~~~~~~~~

- The egress narrows to ``egress_data[63:0]`` and ``egress_valid[1:0]``. Every other port is
  the four-beam top's.
- The outline, pins, bumps and keep-out are the derivative's own, so the block does not drop
  into the four-beam block's place in the floorplan.
- The timing views are the derivative's and must not be mixed with release 3.0's.
- ID reads 0x0DBF0102 and REVISION 0x00000031, and software tells the builds apart by ID.

Views
~~~~~

``make handoff BEAMS=2`` gathers the views into ``build/handoff/dbf_b2_tile`` and
``build/handoff/dbf_b2_top`` from the routed databases, each folder with its ``SHA256SUMS``.
The files are made as for four beams.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dbf_b2_top.gds``, ``dbf_b2_tile.gds``
     - final layout with the kit's cell layouts merged in. The top's contains the tile's, and
       the 12 macros are empty cells.
   * - ``dbf_b2_top.lef``, ``dbf_b2_tile.lef``
     - abstracts of the routed blocks, the top's with the keep-out open as for four beams
   * - ``dbf_b2_*_slow.lib``, ``dbf_b2_*_typical.lib``, ``dbf_b2_*_fast.lib``
     - timing models in function mode at SS, TT and FF. The top's models read the tile's model
       of the same corner and the macro's typical view.
   * - ``dbf_b2_top.v``, ``dbf_b2_tile.v``
     - routed netlists with the scan chains stitched. The top instantiates ``dbf_b2_tile`` and
       ``fakeregfile_64x64`` as cells.
   * - ``dbf_b2_top.model0.spef``, ``dbf_b2_tile.model0.spef``
     - parasitics of the one extraction model, as for four beams
   * - ``dbf_b2_*.func.sdc``, ``dbf_b2_*.shift.sdc``
     - copies of the four-beam constraints (``constraints/dbf_top.*.sdc`` and
       ``constraints/dbf_tile.*.sdc``), which serve both configurations

In the release run of 3.1 the own hand-off checks passed at all four levels, the LEF,
Liberty and netlist checks among them. Their read-back timing is not recorded here.

Ports and pins
~~~~~~~~~~~~~~

Each port keeps the clock, direction and budget of the four-beam tables above (Ports,
Budgets). The places below come from the routed top of release 3.1 (Top floorplan, Two-beam
derivative).

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - width
     - edge
     - layers
     - place (um)
   * - ``ingress_data``, ``ingress_valid``
     - in
     - 288, 12
     - west
     - M4, M6
     - y 88.956 to 146.192
   * - ``egress_data``, ``egress_valid``
     - out
     - 64, 2
     - east
     - M4, M6
     - y 109.328 to 126.992
   * - ``clk``
     - in
     - 1
     - south
     - M7
     - x 108.432
   * - ``pclk``, ``rst_n``, ``presetn``, ``sym_strobe``, APB inputs and outputs, ``scan_en``,
       ``scan_in``, ``scan_out``
     - in, out
     - 125 pins
     - south
     - M5, M7
     - x 221.4 to 292.5, under the strip east of the tiles
   * - ``VDD``, ``VSS``
     - supply
     -
     - top face
     - M9
     - straps, see Power and bumps

The ingress pins stand 0.384 um apart on each layer (eight M4 or six M6 tracks), and they
set the height of the spine (59.94 um).

Clock entry
~~~~~~~~~~~

``clk`` enters on M7 at the foot of the channel between tile columns 2 and 3, the middle of
the tile array, at x = 108.432 um. A core M7 supply strap stands over that channel (0.544 um
wide, centred at x = 108.972 um), and the pin stands on the M7 track in the middle of the
channel's free part west of it. The clock leaves the pin on M7 and runs north over the channel
to the spine (y = 108.24 um), then to the root on the spine's centre line near x = 119.9 um.
The chip's clock must reach the pin from the south on M7 without crossing the strap.
``pclk`` reaches only the control unit, as in four beams. The derivative's
insertion delays were not read from its models for these notes.

Timing
~~~~~~

The functional ``clk`` period is 666 ps, as in release 3.0. The derivative's sign-off limits
hold the specification's 714 ps, and a goal in them holds 666 ps. Figures of the closure,
at SS for setup and FF for hold, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbf_b2_tile``
     - ``dbf_b2_top``
     - run
   * - setup at 666 ps, hold
     - +20.5, +11.7
     - +22.95, +7.9
     - whole sign-off runs
   * - outputs, setup and hold
     - +61.0, +45.0
     - +82.4, +48.1
     - whole sign-off runs
   * - setup at 714 ps
     - +68.5
     - +70.95
     - ``CORE_PERIOD_PS=714`` slack runs
   * - flat timing with the twelve tiles, setup and hold
     -
     - +20.4, +7.9 (port paths +23.1, +10.8)
     - ``make check-flat-timing BEAMS=2``
   * - port skew at SS, clock slew at TT
     - 7.3 of 33.3, 31.6 of 60
     - 10.5 of 33.3, 28.1 of 60
     - whole sign-off run

Figures on paths through the macros rest on their typical-only view and are estimates.

Power and bumps
~~~~~~~~~~~~~~~

The supply grid is the four-beam grid with the same layers, widths and pitches, and ``VDD``
and ``VSS`` are pins on M9 only. The core's M7 straps stand centred 5.292 um into the core,
0.484 um clear of the tile edges. The bumps follow the four-beam rule. The VDD bumps stand at
x = 34.38 + 50i and y = 54.95 + 50j um and the VSS bumps at x = 9.38 + 50i and y = 29.95 + 50j
um, and a bump whose pad would overlap the keep-out is left out. That leaves 22 VDD and 23
VSS bumps. ``flow/dbf_b2_top/bumps.toml`` lists them as sign-off's power sources, and the
chip's bumps must land on them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbf_b2_tile``
     - ``dbf_b2_top``
     - limit
   * - power on the steered run at TT
     - 9.98 mW
     - 266.1 mW (estimate)
     - 11.6 and 294 mW (own goals)
   * - static drop in sign-off, VDD and VSS
     - 0.201%, 0.185%
     - 1.62%, 1.48% (estimate)
     - 0.5% and 2.5%
   * - own estimate, VDD
     - 0.210%
     - 1.124% (tile and top added, 0.486% at ``u_tile_10``)
     - 0.5%, 2.5% and 3% added

The figures come from the closure's whole sign-off runs and ``make check-ir BEAMS=2``. The
plan review estimated the top's drop at about 2.7% from the bump grid's edge gaps, and the
bump rule stays because sign-off read 1.62% (Arborg-DBF design review, B2-8).

Monitor keep-out
~~~~~~~~~~~~~~~~

The square from (223.76, 164.9) to (293.76, 234.9) um, 70 by 70 um at the north-east corner,
holds no rows and no cells, and routing blockages bar M1 to M5, M8 and M9 there, as in four
beams. The abstract leaves the square open on those layers in the same way, and its outline
is the full rectangle. The tile rows end 7.976 um west of the keep-out, and the strip east of
the tiles (x 220.104 to 292.68 um, up to y 164.9 um) holds the combiner's last levels, the
egress registers and the control unit.

Registers
~~~~~~~~~

ID reads 0x0DBF0102, whose bits 7:0 give the beam count (0x0DBF0104 in four beams). REVISION
reads 0x00000031 (MAJOR 3, MINOR 1, METAL 0) from tie cells as in four beams, and the routed
top's ties read 0x031 (``make check-spares``). The register map keeps its four-beam layout,
and the places of beams 2 and 3 answer as below (Arborg-DBF interface, Two-beam derivative).
Software that serves both builds reads ID first and writes zero to the fields of the beams
that the build lacks.

.. list-table::
   :header-rows: 1

   * - register
     - access
     - outcome in the derivative
   * - COEF_i_b_k, b = 2 or 3
     - read or write
     - PSLVERR with no wait states, also while the core is in reset. A read returns zero, and
       a write changes nothing.
   * - DELAY_i and SHIFT, bits 31:16
     - read
     - zero
   * - DELAY_i and SHIFT, bits 31:16
     - write
     - ignored. A write whose fields of beams 0 and 1 are legal ends OKAY, so a delay above
       240 or a shift above 4 in these bits is not refused. While LOCKED is set the write
       ends with PSLVERR.
   * - CLIP, bits 3:2
     - read or write
     - read as zero, and a 1 written there clears nothing

Scan and spares
~~~~~~~~~~~~~~~

The top has the same sixteen chains. Chains 0 to 14 each hold three or four of the 48 tile
chains of 442 flops and the top's own core flops, 1,813 to 1,814 stages, and
chain 15 holds the ``pclk`` domain alone in 70 stages (``make check-scan-shift BEAMS=2``).
Shift is entered as in four beams. The tile has 14 spare clusters on a grid of 2 by 7 and the
top has 38 (Top floorplan, Two-beam derivative), and both levels passed the spare check in the
release run.

What was not checked
--------------------

These hold for both configurations.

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
