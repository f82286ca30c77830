Top clock tree, routing and final layout
========================================

These runs took ``dbf_top`` from its placed database through the clock tree, global and
detailed routing, fill and extraction to the final DEF, netlist, parasitics and GDS. The
twelve tiles are read by the views of the routed tile, and the 24 delay-line macros by the
kit's typical view with a 10% derate, so every figure through a macro is an estimate. Timing
is at SS and FF with 5% derates early and late, the locked uncertainty and the port budgets.
The placement was redone first, because the tile's views had changed since the first
placement (same outline, 47.52 by 115.56 um).

Clock tree
----------

We build the trunk by script and leave the branches to the tree builder:

- The root buffer stands at the centre of the spine above the clock pin (x = 165.3 um).
- Repeaters run west and east from it along the spine's centre line, one at each of seven
  taps: one a column, at the centre of that column's sinks, and one for the strip east of the
  tile rows. Each repeater drives the next one and its tap buffer.
- Every clock sink goes to the tap of the column whose tiles and half channels span it. The
  builder then makes one tree under each tap, one under each of the 13 clock gates, and one
  for ``pclk``. It reads the tiles' insertion delay from their model, so their clock pins are
  fed that much earlier than the registers.
- The taps nearest the root come early by the repeaters between them and the far taps. Each
  tap's registers are timed, and pad buffers go in ahead of the early tap buffers, rounded
  down, until every tap's mean arrival is within one pad (17.5 ps) of the latest.
- The macros' clock pins leave the net for the build. Each then joins the tree one level
  above the leaf of the nearest register of its own delay line, so it is clocked a buffer
  ahead of the registers that launch its inputs.

.. code-block:: text

   clock trunk round 0: 0 549.2, 1 545.7, 2 521.1, 3 464.5, 4 534.4, 5 544.9, 6 391.5 ps
   clock trunk round 2: 0 548.0, 1 544.6, 2 540.8, 3 536.5, 4 533.3, 5 543.8, 6 532.8 ps

These are estimates at placement. ``make top-clock-report`` measures the routed top on its
extracted parasitics with ``scripts/clock_report.tcl``. For each tile it adds the tile's
model insertion delay, read from the Liberty file at the pin's slew, to the pin's arrival:

.. list-table::
   :header-rows: 1

   * - sinks, SS (FF)
     - count
     - earliest (ps)
     - latest (ps)
     - mean (ps)
   * - top registers on ``clk``
     - 10,673
     - 376.2 (223.2)
     - 564.7 (322.3)
     - 467.0 (275.4)
   * - macro clock pins
     - 48
     - 373.2 (221.6)
     - 471.1 (280.6)
     - 445.1 (265.1)
   * - tile clock pins
     - 12
     - 205.9 (121.7)
     - 277.9 (165.9)
     - 257.7 (154.3)
   * - tiles' registers (pin plus 186 to 188 ps, FF 113 to 114 ps)
     - 12
     - 393.1 (235.1)
     - 465.9 (280.1)
     - 444.5 (267.7)
   * - ``pclk`` registers
     - 90
     - 133.8 (81.4)
     - 157.6 (96.1)
     - 156.9 (95.4)

The tiles' registers land 22 ps (FF 8 ps) before the top's on average, and the macros 22 ps
(FF 10 ps) before them. The spread of the top's registers is 189 ps at SS (FF 99 ps). Most of it is the
registers behind the 13 clock gates in the control unit (``gen_delay_shadow[*].delay_bank``),
which are the latest sinks at 565 ps. The builder does not balance a listed gated net against
its parent tree, and those branches end about 100 ps after the column trees.

Cause and fix
-------------

The first trunk balance rounded each tap's deficit to the nearest pad count with a guessed pad
of 14 ps. The real pad was 17.6 ps, so the strip's tap went from 391 to 585 ps and dragged every
other tap after it (all taps near 590 ps). The balance now takes 80% of the deficit, rounded
down, and stops once every tap is within one pad.

The first rehang took the register that launches each macro's address, found by tracing back
from ``raddr_in[0]``. For some macros that register sat in another column, and the read clock
pin was hung on a net 140 um away:

.. code-block:: text

   315.2  833.3 ^ gen_delay_line[6].u_delay_line.gen_port[0].u_sram.u_macro/rclk (fakeregfile_64x64)
        -252.1   slack (VIOLATED)

Each pin now takes the nearest register of its own delay line.

Global routing first left 89 edges over capacity, each by one track, on M2, M4 and M6 in the
spine near column 2, where the east-west transport runs. We keep half of M2 for pin access
as the tile does. On the horizontal layers that carry the transport, M4 and M6, we reserve
little. With M2 0.40, M3 0.25, M4 0.05, M5 0.20, M6 0.05 and M7 0.20, three edges remained
over by one track. The route stage now goes on to detailed routing when at most ten edges are
over and none by more than one track. The detailed router resolved them and reached no
violations.

The first sign-off run stopped in gate simulation, because the trunk's cells and nets shared
names (``clk_pad_2_1``), which Verilog does not allow:

.. code-block:: text

   ERROR: Cannot add cell `\clk_pad_2_1' because a signal with the same name was already created

The trunk's cells are now named ``clk_*_buffer*`` and its nets ``clk_root``, ``clk_trunk_*``,
``clk_column_*`` and ``clk_pad_*``. The second run stopped the same way on the scan enable
tree (``scan_en_tree_0_10``), whose nets now end in ``_net``.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS SS, FF (ps)
     - overflow
     - DRC
     - cell area (um2)
     - SLVT
   * - placed (ideal clocks)
     - +31.8
     - 0
     -
     - 15 edges (trial route)
     -
     - 7,096
     - 6.1%
   * - clock tree
     - +14.6
     - 0
     - +17.3, +5.3
     -
     -
     - 7,394
     - 5.8%
   * - global route
     - +26.7
     - 0
     - +19.0, +7.0
     - 3 edges by one track
     -
     - 7,767
     - 8.8%
   * - routed, extracted (flow)
     - +27.5 (FF +210.2)
     - 0
     - +19.2, +6.5
     - 0
     - 0
     - 7,767
     - 8.8%

Cell areas leave out the tiles, the macros, taps and fill. The routed top has 54,254 cells of
its own (tiles, macros, taps and fill aside), against 44,533 placed. The growth is 4,100 hold
buffers (2,974 after the tree, 1,124 at global route) and repair buffers. Most hold buffers
sit on scan chains and transport paths between the late gated branches and the rest of the
tree. Signal wiring has 553,652 vias. Nothing routes on M8 or M9. The detailed router and a
fresh ``drt::check_drc`` after fill both report no violation. Fill adds 950,490 cells, because
the kit has only narrow fill cells and most of the rows lie empty. No ECO round was needed.

Sign-off
--------

``signoff run --only timing,layout`` ran on the layout before the scan enable tree was renamed.
The layout was then rebuilt with that fix alone and gave the same flow figures, but sign-off
was not run on it again.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 90 ports meet logic with no buffer or pad between
   FAIL  parasitics   0 of 3 items passed
           fail SS: 316 of 58840 loaded nets have no or partial parasitics (unrouted or open?): scan_en_tree_0_10, ...
   FAIL  slack        47 of 48 items passed
           fail min_period/func/SS: -0.002715 ns (at least 0), u_tile_0/clk; 12 of 12 endpoints miss
   FAIL  sdc          17 of 21 items passed
           fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   figures: cell_area_um2=7766.9 wire_length_um=5.7232e+05 setup_slack_ns=0.032582 hold_slack_ns=0.005336

- parasitics, power and ir: the scan enable tree's cells and nets shared names, so the
  netlist did not read and its nets lost their parasitics. Fixed in the flow as above.
- slack: the tile's slow view gives a minimum period of 716.7 ps at its clock pin, above the
  714 ps clock. It comes from the tile's own model.
- electrical: 90 inputs (``ingress_data`` and others) drive logic with no buffer. The
  placement does not buffer the ports yet.
- sdc: the scan ports in function and every port in shift have no ``[[timing.port]]`` entry in
  the configuration.

Not run or not checked
----------------------

- The balance of the gated branches against the column trees. They end about 100 ps late,
  which costs hold buffers and 100 ps of skew at the top's registers.
- Static IR drop and power, which failed to run on the first netlist and were not run again.
- Sign-off on the rebuilt layout.
- DRC and LVS of the GDS. The GDS holds the kit's cell layouts and the tile's own GDS. The
  delay-line macros have no layout in the kit and stay black boxes.
