Top: clock tree, hold cells and routability on the 1:2.5 tile
=============================================================

The top was rebuilt on the 47.52 x 118.8 um tile with a buffer on every port. These runs
took it from there to the layout of the second whole sign-off run. Each run is ``make
top-final`` at 6 threads; figures are the flow's own, at global route (GR) unless a column says
otherwise. Hold cells are those that the hold repair and the ECO inserted.

Causes
------

- **Clock gates.** The tree builder takes a clock gate as a sink of its column, so the 13
  gated branches (the shadow settings) landed 72 to 78 ps behind the column's free registers.
  The gates now stand at the centre of their registers, and each gate's clock input moves up
  its column tree to the net whose arrival plus the branch comes nearest the free registers.
- **Macro inputs.** Before the hold repair, 552 of the 837 ends short of hold at FF were
  macro inputs (``gen_delay_line[*].u_delay_line -> u_sram`` 316, ``u_ingress -> u_sram`` 173,
  from the window registers 63). The macros were clocked only one buffer ahead of the
  registers that write them. Hanging their clock pins two levels up instead put up to eight
  of them on one upper net, whose buffer then took 206 ps at FF (run 2, 9,550 hold cells).
  Each macro now has a clock buffer of its own beside its pins, fed three levels up.
- **Padding on global routes.** The repair on global routes found 50 to 90 ends short of
  hold and inserted about 2,000 cells, because it also pads ends that already meet the
  margin. It now mends only the ends that miss (a router option in tools/tools.mk).
- **Congestion.** Every run that stopped on overflow stopped at the pin edges of the macros
  in columns 2 and 3 and in the bands between the macros and the tiles' pins, where the
  macro-input hold cells stood. Fewer hold cells there and delay cells in place of buffer
  chains brought the overflow down to single tracks.
- **Extracted hold.** The repair on global routes cannot see the last picoseconds: the
  extracted layout showed 12 ends under 3 ps at FF (worst -1.9 ps at
  ``gen_delay_line[1]...u_macro/wdata_in[28]``, -3.8 ps in sign-off). The new ECO stage times
  the routed layout on its own SPEF and puts one delay cell in front of each.
- **Scan enable.** Sign-off found 75 to 113 scan-enable pins over the 0.32 ns slew limit: the
  repair had shrunk and merged the untimed leaves of the enable tree into BUFx2 cells with 38
  loads. The tree's buffers and nets are now kept from repair. Two pins were still over (0.54
  ns) in the third run, on flops that the timing-driven placement had carried 200 um from
  their leaf. Building the tree after that placement overflowed the global route (run 15), so
  the ECO stage gives each enable load more than 30 um from its leaf's buffer the nearest leaf.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - GR overflow
     - GR setup / hold (ps)
     - hold cells
     - result
   * - 1
     - port buffers, clock gates moved and tapped early
     - 116 edges, 2 tracks
     - +17.9 / +6.0
     - about 4,500
     - stopped before detailed routing
   * - 2
     - macro clock pins two levels up
     - not reached
     - not reached
     - 9,550 at the tree
     - abandoned
   * - 3
     - M2 reserve 0.40 to 0.35
     - 7 edges, 2 tracks
     - -2.4 / +7.5
     - about 4,600
     - stopped
   * - 4
     - delay cells allowed for hold
     - 8 edges, 1 track
     - +13.0 / +7.1
     - about 4,200
     - routed, 0 router violations; first whole sign-off run
   * - 5
     - west VSS strap, macro straps at 1.08 um
     - 12 edges, 2 tracks
     - +19.5 / +6.4
     - about 3,900
     - stopped
   * - 6
     - a clock buffer per macro, three levels up
     - 11 edges, 1 track
     - +13.8 / +7.9
     - 1,252 at the tree, 1,955 at GR
     - stopped
   * - 8
     - hold repair on GR mends only misses (margin 2 ps in run 7 and 8)
     - 19 edges, 1 track
     - +9.3 / +2.4
     - about 1,420
     - stopped by the gate of 10 edges
   * - 9
     - gate raised to 25 edges of one track
     - 19 edges, 1 track
     - +9.3 / +2.4
     - about 1,420
     - routed, 0 router violations; sign-off found macro inputs 2.5 ps short of hold
   * - 11
     - margin back to 5 ps, nine bump points a strap
     - 14 edges, 1 track
     - +4.5 / +5.3
     - 1,543
     - routed, 0 router violations; second whole sign-off run
   * - 12
     - hold ECO on the extracted layout, scan-enable tree kept from repair
     - 18 edges, 1 track
     - +22.5 / +5.4
     - 1,613, of which 15 in the ECO
     - routed, 0 router violations before and after the ECO; third whole sign-off run
   * - 15
     - scan-enable tree built after the timing-driven placement
     - 14 edges, 2 tracks
     - +18.8 / +5.3
     - not reached
     - stopped
   * - 16
     - run 12 with the scan-enable loads that placement carried away moved to the nearest
       leaf in the ECO (744 loads)
     - 18 edges, 1 track
     - +22.5 / +5.4
     - 1,613, of which 15 in the ECO
     - routed, 0 router violations; fourth whole sign-off run, which found one leaf with 86
       loads and 87 enable pins at 0.346 ns
   * - 17 to 19
     - ECO leaves take at most 28, then 36 loads; loads with no leaf within 30 um get a new
       leaf (4 leaves)
     - 18 edges, 1 track
     - +22.5 / +5.4
     - 1,613, of which 15 in the ECO
     - routed, 0 router violations; every enable load within 30 um of its leaf; final layout
       (run 19), fifth whole sign-off run
   * - 13
     - M6 and M7 straps at twice the density, for IR drop
     - 168 edges, 2 tracks
     - +2.0 / +5.2
     - not reached
     - stopped
   * - 14
     - M8 straps 2.0 um wide and five M9 straps a pad, for IR drop
     - 151 edges, 3 tracks
     - +21.0 / +5.3
     - not reached
     - stopped

Run 7 (hold margin 2 ps without the option) still padded 2,118 ends at GR, which showed that
the margin was not the cause. Runs 5 to 9 and 12 to 19 ran in a second work tree of the same files.

Clock tree before and after
---------------------------

From ``make check-clock-report`` (routed layout, extracted, no OCV derate, ps from the clock
port). Before is the layout of the last commit before these runs on the same tile outline
(cc0e1ad); after is run 12, whose clock tree the final layout (run 19) keeps.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top registers, SS, earliest / latest (skew)
     - 396.1 / 537.9 (125.5)
     - 411.7 / 457.6 (28.9)
   * - tiles' registers through the model, SS
     - 383.9 / 452.7
     - 392.2 / 451.8
   * - hold cells
     - 4,178
     - 1,613
   * - clock buffers on ``clk``
     - 524
     - 582

Run 11 gave 25.4 ps of skew at FF among the top's registers, against 63.7 ps before.

Not done
--------

- The trunk repeaters to the far columns are wire-bound and the pad buffers near the root are
  not, so the columns that match at SS drift apart at FF by about 20 ps. A trunk balanced at
  both corners was not tried.
- The gate of 25 edges over by one track rests on runs 4, 9, 11 and 12, which routed with no
  violation; it was not tested beyond that.
- Runs 13 and 14 tried to lower the top's IR drop with more metal in the grid. Both broke the
  routing (the grid's via stacks take M6 and M7 tracks) and were dropped; the IR miss stays
  listed in signoff/pending.
