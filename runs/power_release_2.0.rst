Power of release 2.0
====================

Release 2.0 takes the power that release 1.1 spent on clock edges with nothing to load (Power
of release 1.1). The tile draws 11.57 mW against 13.79, and the top 406.6 mW against 480.7, at
TT on the same locked workload and at the same 714 ps clock. The figures come from the whole
sign-off runs with ``--record`` in the working build (``build/signoff/dbf_tile`` and
``build/signoff/dbf_top``), split by ``make power-breakdown``. Figures that rest on the SRAM's
typical-only Liberty view are estimates, and so is every top figure that holds them.

Targets
-------

The targets are the project's own goals on ``power_mw`` in each level's configuration:

- tile: at most 12.4 mW, 10% under release 1.1's 13.79 mW;
- top: at most 430 mW. The design itself drew 480.7 - 72 = 408.7 mW in release 1.1 (the 72 mW
  are the specification's 3 mW a macro that sign-off adds for drop analysis). 12% off that is
  359.7 mW, and with the 72 mW back on top 431.7 mW, rounded down to 430.

Both levels also keep setup at least +10 ps and hold at least +3 ps, at each level and in flat
timing.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - line of the breakdown it answers
     - estimate before
     - measured
   * - a gate on each macro's write clock, open on the write cycles
     - top, SRAM clock pins (180.8 mW)
     - 45.7 mW
     - 48.4 mW less on the SRAM clock pins, with the read gate (estimate)
   * - a gate on each macro's read clock, closed in reset and for the reads that the fill
       forces to zero
     - top, SRAM clock pins
     - 1.0 mW
     - the read clock runs 97.0% of the time (2.718e9 edges/s against 2.80e9)
   * - a gate on the product registers of the u, v and w sections while the stage's
       coefficient is zero
     - tile, the product registers of u, v and w (2.14 mW) and their clock tree
     - 1.73 mW a tile
     - 2.22 mW a tile (13.79 to 11.57), 26.6 mW over the twelve tiles

The macros' write and read enables toggle as before (``wen_in`` high 49.5% of the time,
``ren_in`` 97.0%), and the write clock now toggles 1.385e9 times a second against 2.80e9. The
product gates save only while a coefficient is zero. In the workload, beams 0 to 2 of tile 0
keep a zero coefficient all run and beam 3 takes a = -300 from about half way, and every tile
counts at tile 0's power.

Tried and dropped
-----------------

- Gates on the top's window registers (every other cycle), hold registers and active delays.
  The clock step moves a gate's input up its column tree to meet the free registers, and eight
  such gates on one net of column 0 slowed it to 91 ps a stage. The gated registers landed up
  to 130 ps after the free ones, and the top missed setup by 83 ps at global route, on scan
  paths and the combiner, so the stage stopped. The SRAM gates alone meet the goal, and those
  registers keep their enables on the free clock. The register clock pins of the delay lines
  (10.8 mW) stay where they were.
- Power recovery in the tile (``repair_timing -recover_power 100 -setup_margin 30`` after the
  tree). It sized 390 cells down and swapped 7,506 thresholds, the route stage's repair sized
  them back, and the tile drew 11.572 mW either way. It is not in the flow.

The macro gates also changed the macro clock. Each macro's two gates take the place of the
buffer that fed its clock pins, three levels up its column tree, and are ICGx4: a macro clock
pin loads 25 fF, and the smallest gate gave it a 385 ps slew against the pin's 320 ps limit.

Layout changes that followed
----------------------------

- The tile's synthesis grew by the gates, flags and decodes (20,200 cells against 20,086), so
  its outline by the 68% rule grew from 46.656 x 116.64 to 46.872 x 117.18 um (5,492 um2, goal
  5,650). The top keeps its die of 397.872 x 318.06 um: the column pitch stays 54.864 um, the
  channels narrow from 8.208 to 7.992 um, and the spine from 80.46 to 79.38 um.
- A core M7 strap then straddled the east edge of column 3's tiles, and the top tile grid's M6
  straps touched the south row's pin edge: 274 router violations. The M7 straps now stand in
  the widest gap between the tile edges on the strap spacing, and the tile straps are centred
  on the tile's height. The router then left none.
- Flat timing on the flow's parasitics read +3.6 ps of setup on the combiner, where sign-off
  read +11.3 ps, and on the next layout +2.4 ps of hold at an ingress port. The top's repair
  now aims 12 ps beyond zero in setup after the tree and at global route, and 8 ps in hold.
  Global route then left edges up to three tracks over on one try, and the detailed router
  cleared them, so its gate now stops a route only above three.

Before and after
----------------

Tile, from the power reports of the two runs (``make power-breakdown``)::

  tile: 11.57 mW from build/signoff/dbf_tile/power/instances.tsv, report.json power_mw 11.57

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - release 1.1
     - release 2.0
   * - clock tree
     - 2.437
     - 1.783
   * - register clock pins
     - 5.116
     - 3.409
   * - register data
     - 2.367
     - 2.393
   * - logic
     - 3.376
     - 3.315
   * - repair buffers
     - 0.465
     - 0.612
   * - hold buffers
     - 0.002
     - 0.035
   * - leakage
     - 0.027
     - 0.026
   * - tile
     - 13.790
     - 11.572

The product registers of the u, v and w sections, over the four beams, fell from 0.695, 0.726
and 0.720 mW to 0.142, 0.150 and 0.139 mW. The recursion's product registers, which stay on the
free clock, draw 0.710 mW as before.

Top::

  top: 406.61 mW from build/signoff/dbf_top/power/instances.tsv, report.json power_mw 406.61
  macros: 24, mean of each: clock pins 5.519 mW (write 1.863, read 3.656), rclk 2.718e+09/s,
  wclk 1.385e+09/s, ren high 97.0%, wen high 49.5% of the time

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - release 1.1
     - release 2.0
   * - SRAM clock pins (estimate)
     - 180.83
     - 132.46
   * - SRAM, rest of internal and switching (estimate)
     - 1.00
     - 1.04
   * - SRAM drop allowance, 24 x 3 mW
     - 72.00
     - 72.00
   * - tiles, 12 copies
     - 165.48
     - 138.87
   * - clock tree
     - 9.91
     - 9.84
   * - register clock pins
     - 16.17
     - 16.62
   * - register data
     - 8.03
     - 9.53
   * - logic
     - 9.48
     - 9.72
   * - repair buffers
     - 13.88
     - 12.74
   * - hold buffers
     - 0.76
     - 0.64
   * - leakage
     - 3.15
     - 3.18
   * - top
     - 480.68
     - 406.61

By unit, the delay lines fell from 277.3 to 229.1 mW with their macros, the combiner rose from
10.9 to 12.8 mW, the ingress (2.1 mW) and control (0.5 mW) stayed, and the top glue (clock tree,
repair and hold buffers) fell from 24.6 to 23.2 mW.

Other figures of the two runs:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - tile setup (SS) and hold (FF)
     - +27.3 ps, +10.6 ps
     - +21.6 ps, +11.6 ps
   * - top setup (SS) and hold (FF)
     - +15.4 ps, +3.2 ps
     - +28.9 ps, +5.2 ps
   * - flat timing, setup and hold
     - +10.2 ps, +5.6 ps
     - +14.9 ps, +4.3 ps
   * - static drop, top
     - 2.14% VDD, 1.74% VSS
     - 1.77% VDD, 1.47% VSS
   * - static drop, tile
     - 0.23%
     - 0.20%
   * - placed cells, tile and top
     - 21,261 and 53,513
     - 21,628 and 52,468
   * - cell area, tile and top
     - 3,477 and 7,689 um2
     - 3,517 and 7,710 um2

Not measured
------------

- A tile with every coefficient in use. The workload leaves three of tile 0's beams at zero,
  and every tile counts at tile 0's power, so the tile's figure holds the product gates' saving
  for those beams. With every coefficient non-zero, the gates save nothing and add their own
  power.
- The SRAM figures rest on the kit's view, which charges every clock edge whatever the
  enables. A compiled memory spends little clock power while disabled, so the saving of the
  macro gates on such a memory would be smaller.
