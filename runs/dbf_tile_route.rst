Tile routing and final layout
=============================

This run took ``dbf_tile`` from its clock tree database through global and detailed routing,
fill and extraction to the final DEF, netlist, parasitics and GDS, and wrote the views for the
top again from the routed tile. Signals and clocks route on M2 to M5, and M1 is entered only
at cell pins. Timing is at SS and FF with 5% derates, the locked uncertainty and the port
budgets of the tile's SDC.

Global route
------------

We reserve capacity by layer rather than by one flat figure. Every cell pin sits on M1 and is
entered from M2, which the gcell capacity does not count, so M2 keeps half of its tracks. M3
takes 0.25 for the stacked vias and the south-edge pins, M4 0.15 and M5 0.20 for the via stacks
under the supply straps. A trial with the stock flat 0.25 on M2 to M5 left one M3 edge over
its capacity. The router accepted it without an error and wrote it only to its congestion
report:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:15 usage:16 congestion:1
       bbox = (7.9800, 67.2600) - (8.5500, 67.8300) on Layer -

The route stage therefore clears that report before each global route and stops if it is
written. It also stops before detailed routing if setup misses by more than 2% of the period
or hold misses at all.

.. list-table::
   :header-rows: 1

   * - adjustment
     - overflowed edges
     - M2, M3, M4, M5 usage
     - first detailed iteration
   * - flat 0.25
     - 1 (M3)
     - 18.9%, 48.5%, 24.3%, 45.5%
     - 1,184 violations
   * - by layer
     - 0
     - 27.5%, 48.5%, 22.2%, 44.9%
     - 1,162 violations

At global route setup was +9.1 ps and hold +10.7 ps. Setup repair found nothing to gain and
was taken back, and hold repair added 28 buffers and resized 14 cells.

Detailed route
--------------

The router reached zero violations in its fifth iteration. The first iteration's violations
were almost all M2 spacing at pin access (1,069 of 1,162), which is where we kept the reserve.
The router's final report and a fresh ``drt::check_drc`` after fill are both empty. The
technology LEF has no antenna rules, so no repair was needed.

Two fixes
---------

The first route stopped at fill, because no fill cell had been given for the LVT implant.
Gaps next to LVT and SLVT cells need fill of the same implant. We fill with ``FILLER`` and
``FILLERxp5`` of all three flavours, 53,660 cells. Decap cells are left out because their M1
shapes can come too close to routed wires.

The first extracted report was identical to the global route report, because the timer keeps
its estimates until the SPEF is read back. The stage now reads its own SPEF before reporting. The database and DEF are written before extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - SLVT
   * - placed
     - +16.6
     - 0
     -
     - 0
     -
     - 3,629
     - 8.2%
   * - clock tree
     - +17.7
     - 0
     - +7.6
     -
     -
     - 3,657
     - 9.3%
   * - global route
     - +9.1
     - 0
     - +10.7
     - 0
     -
     - 3,659
     - 9.3%
   * - routed, extracted (flow)
     - +16.4
     - 0
     - +11.0 (FF), +25.4 (SS)
     - 0
     - 0
     - 3,659
     - 9.3%
   * - sign-off
     - +22.2
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 3,628.8
     - 9.3%

Flow areas include the 1,051 tap cells (30.7 um2), and the sign-off area does not. The routed
tile has 22,048 placed cells at 71.1% utilization and 113,417 um of signal wire (M2 16,612,
M3 45,932, M4 14,700, M5 36,172 um). No ECO was needed. Routing, fill, extraction, the GDS
and the three views take under half a minute on six threads. A clean rebuild from the RTL to
the views in a separate folder took 41 s and gave the same DEF.

Sign-off
--------

The timing, layout and decks groups ran on the routed tile with the project's configuration.
All checks passed except power and ir, which could not build the testbench:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 186 s
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed, 202 s
   PASS  drc          3 of 3 items passed, 339 s
           note: 17998 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   ERROR power        0 of 1 items passed, 50 s
           error run: the bench does not build: %Error-MODMISSING: rtl/dbf_sram_64x64.sv:20:3: Cannot find
           file containing module: 'fakeregfile_64x64' (a macro needs its [[macro]] entry, ...)
   figures: die_area_um2=5491.4 core_area_um2=5143.8 cell_area_um2=3628.8 wire_length_um=1.1342e+05
            period_ns=0.714 setup_slack_ns=0.022187 hold_slack_ns=0.010817

The tile is tested by the top's testbench, which contains the SRAM wrapper, so the tile's
configuration needs a ``[[macro]]`` entry that names the SRAM's simulation model. With that
entry added in a scratch copy, power and ir pass:

.. code-block:: text

   PASS  power        3 of 3 items passed, 337 s
   PASS  ir           2 of 2 items passed, 375 s
           note: static, with ideal supplies: VDD over its 15 pin shapes on M5; VSS over its 15 pin shapes on M5
   power: 14.46 mW on the run test=workload,seed=1, mode func, corner TT
   ir:    drop/VDD 0.18714 % (at most 1), 1.31 mV; drop/VSS 0.16371 % (at most 1), 1.15 mV

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup slack (ps)
     - +22.2
     - +190.7
     - +5,605.7
     - +5,762.3
   * - hold slack (ps)
     - +27.0
     - +10.8
     - +27.0
     - +10.8

The clock reaches the registers at 188.8 ps (SS) and 113.7 ps (FF) with 13.8 ps of skew, port
register skew is 8.8 ps against 35.7 ps allowed, and the worst clock pin slew at TT is 27.8 ps.
The GDS holds all 279 port labels, and its metal traces to every pin with no open or short.

Slice check
-----------

``scripts/check_slices.py`` reads the routed DEF and the slice plan. On the routed tile every
one of the 3,592 listed registers lies exactly at its site, because placement locked them. A
copy of the DEF with one register moved 3 um east fails:

.. code-block:: text

   FAR     gen_beam[2].allpass.recursion_even.y[5]$_SDFF_PP0_: site (28.782, 106.380) um, placed (31.782, 106.380) um, 3.000 um apart
   check_slices: 3592 registers checked, largest distance 3.000 um (...), 1 over 2 um, 0 missing
   check_slices: FAIL

Not checked
-----------

- The function, logic and equivalence groups of sign-off. A whole sign-off run was not made.
- Power and IR drop passed only with the SRAM model entry added in a scratch copy of the
  configuration. The drop is with the supply ideal at the tile's M5 pins, so the top's own
  drop comes on top of it.
- The KLayout deck ran on 36 of the die's 60 windows, once with the default draw and once with
  ``--seed 1``. Both were clean. The windows that neither draw took are not checked.
- The equivalence checker proved the routed netlist (``6_final``) equal to the RTL with scan
  enable low. Shift through the chains is not simulated here.
- The top has not been timed against the new views.
