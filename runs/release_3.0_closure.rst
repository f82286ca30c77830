Release 3.0 closure at 0.666 ns
===============================

We closed both levels at the 0.666 ns core clock (1.50 GHz) from the trial's layouts (Speed
grade trial at 0.666 ns, in runs/) by the plan's classes (Arborg-DBF design plan, Release 3.0,
Closure as built). The testbench, the model and the four-state bench are the locked files of
release 2.1.1's fold and were not edited. The layouts come from ``make tile-abstract
top-final`` at six threads. The whole sign-off runs below read them in ``build/signoff/dbf_tile``
and ``build/signoff/dbf_top`` with ``--record``.

Fixes
-----

- Configuration bus. The address, data and write registers (15) moved to a leaf of their own,
  hung 59.5 ps ahead of their old leaf (594.6 to 535.1 ps in the flow's estimate, on
  ``clknet_5_0_0_clk_column_4``). A first version took the twelve valid registers as well. The
  valid registers stand beside their own tiles, 64 to 288 um apart, and sign-off's clock check
  read 184 ps of slew at TT on that one leaf (``build/signoff/r3_top.clocks``), so they stay on
  the tree.
- Combiner. The total is one 3:2 row and a Kogge-Stone adder (``rtl/dbf_prefix_adder.sv``), and
  the quarter sums add the tiles by column pair (RTL freeze record). The function checks of
  both levels passed on it, mutants 100% at the top. Synthesis of the combiner alone showed no
  gain of the new adder over the one that synthesis builds from a three-input sum, so the gain
  in the class table is that of the adder and the grouping together.
- Capture registers. Holding them 3 um in front of their tile pins (run 4 below) was tried and
  not kept. In the final top 1,123 of 1,584 traced capture registers stand farther than 30 um
  from their tile pin (``make capture-distance``), and the gather has the margin given below.
- Ingress. The 300 edge registers are placed beside their ports and locked for the
  timing-driven placement. The first routed top with them read +7.4 ps at sign-off on
  ``ingress_valid[3]`` behind 200 ps of hold padding that FF did not need (+55.5 ps of hold),
  so the ECO round on the routed top swaps the cells of setup paths under +12 ps at SS to
  their SLVT twins before it pads hold.
- Scan chains. Each core chain starts and ends on the top flop nearest its own scan pin, the
  configuration bus's early leaf aside. A version that moved only the first stages, on flops
  with a reset (design review R3-6), left the global route 13.4 ps short, at the enables of
  the delay shadows' clock gates, so the layout keeps both ends at their pins. The interface
  leaves ``scan_out`` unspecified in function mode.
- Clock gates. A gate's branch is hung by trying each net up its column tree with the gate on
  it. The thirteen register gates are SLVT, since their enables are launched behind the gate
  and timed at the gate's own clock pin, where the RVT gate's setup is 86 ps at SS. With RVT
  gates the global route stopped at -21.3 ps on those enables.
- Routing gates. The trial's gates came out. The global route now clears its congestion
  markers before each route, because the router writes every marker in the database into its
  report and adds none when a route ends clean. The trial's tile gate read two edges of its
  first route after the repaired route had none.
- Tile. Hold is repaired to +11 ps. LVT cells whose output keeps 50 ps on global routes go
  back to RVT where they keep 25 ps (3,007 cells), since the tile drew 23.15 mW against its
  23.1 mW goal before. The spare grid leaves the core's west corners a fraction of a micron
  short of the spare rule (the trial's tile failed ``make check-spares`` at (2.1, 1.2) um), so
  13 places of 0.54 um are blocked once the spares are locked.

Stages
------

Timing at SS in ps from the flow's stage reports. The trial's figures are the trial record's.

.. list-table::
   :header-rows: 1

   * - level, stage
     - trial WNS, failing
     - closure WNS, failing
     - closure hold
     - closure overflow
     - closure SLVT
   * - tile, placement
     - +19.3, 0
     - +19.3, 0
     -
     -
     - 7.9%
   * - tile, clock tree
     - +12.5, 0
     - +12.3, 0
     - +11.1
     -
     - 8.0%
   * - tile, global route
     - +8.2, 0
     - +11.9, 0
     - +11.8
     - none
     - 8.5%
   * - tile, routed
     - +13.9, 0
     - +17.2, 0
     - +11.8
     - 0 DRC
     - 8.5%
   * - top, placement
     - +19.0, 0
     - +19.3, 0
     -
     -
     - 6.0%
   * - top, clock tree
     - -38.2, 169
     - -14.9, 26
     - +0.8
     -
     - 8.0%
   * - top, global route
     - -47.8, 140
     - -5.7, 3
     - +1.2
     - 44 edges, 2 tracks at most
     - 11.9%
   * - top, routed
     - -27.2, 52
     - -0.7, 1
     - +2.3
     - 0 DRC
     - 11.9%
   * - top, after the ECO round
     -
     - +2.6, 0 (27 cells to SLVT, 12 delay cells)
     - +5.7
     - 0 DRC
     - 12.0%

The routed top's worst flow path after the ECO is ``scan_out[7]``, which the flow reads with
the timer's output rule. Sign-off's output check passes it at +53.8 ps.

Classes at the routed top
-------------------------

Sign-off's parasitics of the final top, at SS, the timer's class reading (``make
closure-paths``). The trial's column is the trial record's.

.. list-table::
   :header-rows: 1

   * - class
     - trial, worst and failing
     - closure, worst and failing
   * - configuration bus
     - -23.7, 7
     - +37.0, 0
   * - combiner (capture to egress)
     - -20.1, 15
     - +31.3, 0
   * - gather from the tiles
     - -4.2, 3
     - +110.1, 0
   * - ingress ports and strobe
     - +0.6, 0 (sign-off -9.7)
     - +18.0, 0 (sign-off +15.0)
   * - scan inputs
     - +3.5, 0 (sign-off -6.8)
     - +62.0, 0
   * - scan outputs, the timer's rule
     - -17.1, 3
     - +0.5, 0
   * - control unit
     - +19.2, 0
     - +36.2, 0
   * - delay-line read addresses
     - +51.9, 0
     - +51.5, 0
   * - SRAM read into the window select
     - +36.5, 0
     - +139.4, 0
   * - window select to the tiles
     - +104.5, 0
     - +93.5, 0
   * - other
     - +80.4, 0
     - +72.1, 0

Sign-off's own output check of the same top passes every output with +53.8 ps of setup at SS
(``scan_out[7]``) and +44.3 ps of hold at FF (``egress_data[18]``). At FF the classes keep +4.1 ps (ingress) to +8.4 ps
(configuration) of hold in the timer's reading. The trial's record gave the ingress and scan
inputs from the class reading, +0.6 and +3.5 ps. Sign-off's own files of the trial give four
input paths among its 28 failing endpoints (``ingress_data[120]`` -9.74 ps,
``ingress_data[280]`` -7.96 ps, ``scan_in[3]`` -6.82 ps, ``ingress_valid[11]`` -3.42 ps),
which the class reading had put above zero with the flat reference. The trial's figures here
are corrected to that.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - bus leaf (27 registers), chain ends at their pins, tile hold margin, routing gates
     - after the tree -41.6 ps at 151 endpoints; global route 133 edges over (the first reading
       with cleared markers)
   * - 2
     - combiner RTL, edge registers locked
     - after the tree -31.6 ps at 21; global route 37 edges, 0.0 ps; routed +4.8 ps in the
       flow, +7.4 ps at sign-off (``ingress_valid[3]``)
   * - 3
     - ECO setup swaps
     - +28.0 ps setup, +5.4 ps hold at sign-off; flat timing +24.4 and +6.1 ps; clock check
       then failed on the 27-register leaf (184 ps of slew)
   * - 4
     - capture registers locked at their tile pins
     - after the tree -102.2 ps at 156; global route -6.8 ps; routed +16.0 ps; SLVT 17.7%. Not
       kept
   * - 7
     - bus leaf of 15 registers
     - +20.5 ps and +5.0 ps at sign-off, clocks passed, register skew 55.2 ps
   * - 8 to 10
     - tile spare blockages and LVT recovery, first stages only
     - the tile passed its whole run; the top's global route stopped at -13.4 and -21.3 ps on
       the shadow gates' enables
   * - 11
     - SLVT register gates
     - the release layout below

Whole sign-off runs
-------------------

The tile first (``build/signoff/dbf_tile``, 12 minutes), then the top (``build/signoff/dbf_top``,
27 minutes), each with ``--record``, which wrote runs/signoff.csv. signoff/pending is empty.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
     - budget
   * - verdict
     - PASS (27 passed)
     - PASS (30 passed)
     -
   * - setup (SS), hold (FF)
     - +23.4, +11.4 ps
     - +15.0, +3.7 ps
     - +10, +3 (tile hold +10)
   * - power on the steered run, TT
     - 22.91 mW
     - 562.6 mW (estimate, SRAM view)
     - 23.1, 588 mW
   * - static drop, VDD and VSS
     - 0.187%, 0.187%
     - 2.12%, 1.91% (estimate)
     - 0.5%, 2.5%
   * - register clock skew at SS, sign-off
     - 14.5 ps
     - 79.9 ps (with the bus's early leaf)
     -
   * - port skew at SS
     - 9.9 ps
     - 27.5 ps
     - 33.3 ps
   * - clock slew at TT
     - 28.2 ps
     - 40.4 ps
     - 60 ps
   * - mutants, all and control
     - 96.7%, 95.0%
     - 100%, 100%
     - 85%, 70%
   * - cell area, synthesized cells
     - 3,596 um2, 20,468
     - 7,829 um2, 38,560
     -

The top's worst setup is the ingress port ``ingress_data[221]`` and its worst hold the read
address of a delay-line macro (``gen_delay_line[8]``), 0.7 ps over the +3 ps budget.

Release run
-----------

``make signoff`` from a clean clone of 30480f2 beside the working checkout (build/ a link to an
empty folder) rebuilt both levels to GDS and ran a whole sign-off run of each and then every
own check. It gave SIGNOFF PASS at the tile (28 passed, the record among them) and at the top
(31 passed, the record and ``levels`` among them), ``lock`` passed at both against the locked
testbench, and ended with ``make signoff: every level and every own check passed``, in 62
minutes. Both final DEFs are byte for byte those of the working build, and every figure above
was read again the same. Lines of its log:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 64 s
   PASS  power        3 of 3 items passed, 535 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  slack        48 of 48 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 734 s
   PASS  drc          3 of 3 items passed, 1383 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dbf_top: 31 passed; not applicable: frozen, antenna, faults
   FLAT TIMING PASS
   make signoff: every level and every own check passed

Flat timing
-----------

``make check-flat-timing`` on sign-off's parasitics of both final DEFs. Port paths that touch
no tile are read as sign-off reads the top, and the old rule's figure stands beside them.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup, flat
     - hold, flat
     - port paths, setup (old rule)
     - port paths, hold (old rule)
   * - SS, function
     - +22.8
     - +7.8
     - +15.0 (-15.4)
     - +35.2 (+18.5)
   * - SS, shift
     - +311.6
     - +7.8
     - +311.2 (+311.2)
     - +35.2 (+18.5)
   * - FF, function
     - +269.8
     - +4.6
     - +138.7 (+99.2)
     - +8.1 (-0.5)
   * - FF, shift
     - +500.4
     - +4.6
     - +486.4 (+486.4)
     - +8.1 (-0.5)

By the old rule the release layout would fail flat timing at one output (setup) and one input
(hold at FF). The port cases (``check-flat-timing-case``, ``check-flat-timing-port-case``)
fail as they must.

Clock tree
----------

The trial's register skew of 60.6 ps at sign-off came from the gated-branch step. At 0.666 ns
placement put all twelve delay-shadow gates in column 4, six of them 24 to 68 um from the net
chosen for them, and the step chose that net by its driver's arrival plus the branch delay
measured at the old leaf, which leaves out the gate's own wire, input slew and load. Gate
``[8]`` came 33 ps after the free registers. The step now hangs a gate on each net up its
column tree in turn and keeps the one where the gate's registers arrive nearest the column's
free registers. On the trial's placement, in a run outside the make targets that was not
kept, that gave 44.6 ps by the clock report (63.8 ps before). In the release layout the gates are split four and eight between columns 3 and 4.

.. list-table::
   :header-rows: 1

   * - figure, SS
     - release 2.1.1
     - trial
     - release 3.0
   * - registers, clock report (``make check-clock-report``)
     - 38.4 ps
     - 63.8 ps
     - 53.1 ps (10,672 registers)
   * - configuration bus's early leaf, clock report
     -
     -
     - 459.1 ps mean, 42 ps ahead of the registers' mean, 1.0 ps spread
   * - register skew, sign-off (early leaf included)
     - 34.0 ps
     - 60.6 ps
     - 79.9 ps
   * - port skew, sign-off
     - 
     - 26.5 ps
     - 27.5 ps (limit 33.3)

The registers' 53.1 ps is not back at release 2.1's. Its latest register is behind a
delay-shadow gate in column 4 (``gen_delay_shadow[2]``), and the trunk balance leaves the
columns up to 1.25 pad buffers apart. Neither was changed further.

1.40 GHz rating
---------------

The release layouts were read by sign-off's slack check with the core period at 0.714 ns,
``CORE_PERIOD_PS=714 signoff run signoff/LEVEL.toml --only slack`` (``build/signoff/rating_tile``
and ``build/signoff/rating_top``). The functional SDCs read the period from
``CORE_PERIOD_PS`` where it is set and take 666 ps otherwise. Port delays stay in ps and the
tile's port budgets follow the period.

.. list-table::
   :header-rows: 1

   * - level
     - setup (SS) at 0.714 ns
     - hold (FF) at 0.714 ns
     - setup and hold at 0.666 ns
   * - tile
     - +60.1 ps
     - +11.4 ps
     - +23.4, +11.4 ps
   * - top
     - +63.0 ps
     - +3.7 ps
     - +15.0, +3.7 ps

Own checks
----------

``make own-checks`` on the release layouts in the working build passed every check and every
failing case:

- slice check: 3,304 registers, largest distance 0.000 um;
- scan shift simulation through every chain of the tile and of the top on the final netlists;
  the routed floorplan check traces the top's chains at 3,529 to 3,532 stages and 88;
- four-state simulation: no unknown control output in 5 reset cases;
- flat timing as above, and both of its cases;
- IR estimate: top 0.955% VDD and 0.759% VSS, tile 0.205% and 0.201%, sums 0.397% and
  0.375% (estimate);
- SLVT share 8.5% and 12.0%;
- spare check: every cell met, largest distance to a spare of each kind 12.9 um (tile) and
  26.8 um (top), revision ties 0x030;
- routed floorplan, clock report, clip limits, product gate proof and the hand-off checks.

Read and not read
-----------------

- Read: the flow's stage reports of every run above, sign-off's slack, electrical and clock
  checks between layouts, one whole run of each level on the release layouts, the class
  reading of the final top, flat timing at both corners and modes, and every own check.
- The plan's gains were estimates. The measured gains by class are in the table above. The
  combiner's adder was not measured apart from the grouping.
- Not changed: the top's register skew beyond the gated-branch fix (53.1 ps against 38.4 ps at
  release 2.1.1), and the capture registers' distance from their tile pins (1,123 of 1,584
  farther than 30 um). The gather keeps +110.1 ps.
- Sign-off's top hold of +3.7 ps at FF is 0.7 ps over the budget, on a delay-line macro's read
  address, which rests on the macro's typical-only view.
