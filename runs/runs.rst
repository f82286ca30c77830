Runs
====

One row for each run that decided something. Timing is at SS with 5% derates and the locked
uncertainty, in ps. Hold is at FF where the run had a clock tree. Overflow is the global
router's. The record named in the last column has the paths and the reasons.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``dbf_tile``
     - first layout
     - clock tree
     - +17.7
     - 0
     - +7.6
     - 0
     - not routed
     - 3,629 (placed)
     - dbf_tile_first_layout.rst
   * - ``dbf_top``
     - first placement
     - placement
     - -209.6
     - -6,689
     - not run
     - 0
     - not routed
     - 6,893 (placed)
     - dbf_top_first_placement.rst
   * - ``dbf_top``
     - chains end on top flops
     - placement
     - +23.9
     - 0
     - not run
     - 0
     - not routed
     - 6,893 (placed)
     - dbf_top_first_placement.rst
   * - ``dbf_tile``
     - routed, 1:2.5 outline
     - sign-off (PASS)
     - +20.8
     - 0
     - +10.2
     - 0
     - 0
     - 3,651
     - dbf_tile_route.rst
   * - ``dbf_top``
     - routed
     - final GDS
     - +27.5
     - 0
     - +6.5
     - 3 edges by one track
     - 0
     - 7,767
     - dbf_top_route.rst
   * - ``dbf_top``
     - on the 1:2.5 tile, first whole sign-off run (layout run 4)
     - sign-off (FAIL)
     - -2.6
     - -3.8
     - +6.7
     - 8 edges by one track
     - 0
     - 7,731
     - dbf_top_signoff_1.rst
   * - ``dbf_top``
     - own macro clock buffers, hold misses only on global routes (layout run 11)
     - sign-off, stopped in the deck
     - met
     - 0
     - -3.8
     - 14 edges by one track
     - 0
     - not read
     - dbf_top_route_2.rst
   * - ``dbf_top``
     - hold ECO on the extracted layout (layout run 12)
     - sign-off, stopped in the deck
     - met
     - 0
     - met
     - 18 edges by one track
     - 0
     - not read
     - dbf_top_route_2.rst
   * - ``dbf_tile``
     - whole sign-off run with the new views, recorded
     - sign-off (PASS)
     - +20.8
     - 0
     - +10.2
     - 0
     - 0
     - 3,651
     - dbf_tile_route.rst
   * - ``dbf_top``
     - final layout (run 19), fifth whole sign-off run
     - sign-off (OPEN on IR drop)
     - +37.0
     - 0
     - +1.1
     - 18 edges by one track
     - 0
     - 7,561
     - dbf_top_signoff_2.rst
   * - ``dbf_top``
     - SDC read after the parasitics on global routes too (layout run 20)
     - global route, stopped
     - +17.7 (GR)
     - 0
     - +5.3 (GR)
     - 122 edges by three tracks
     - not routed
     - not read
     - dbf_top_port_reference.rst
   * - ``dbf_top``
     - port budgets from the sign-off reference in the ECO stage (layout run 21)
     - final GDS, sign-off slack only
     - +37.0
     - 0
     - +1.1
     - 18 edges by one track
     - 0
     - not read
     - dbf_top_port_reference.rst
   * - ``dbf_top``
     - SDC read again on the global routes' parasitics (layout run 22)
     - final GDS, sign-off slack only
     - +18.1
     - 0
     - +0.6
     - 15 edges by one track
     - 0
     - not read
     - dbf_top_port_reference.rst
   * - ``dbf_tile``
     - constant product registers out of the RTL, rebuilt to its views
     - slack and electrical sign-off (PARTIAL, both PASS)
     - +27.3
     - 0
     - +10.6
     - 0
     - 0
     - 3,477
     - dbf_tile_constant_registers.rst
   * - ``dbf_top``
     - grid trial G2: M8 and M9 dense, M6 and M7 over the macros, M6 over the tiles
     - global route, stopped
     - -106.4 (GR)
     - not read
     - +5.1 (GR)
     - 222 edges by three tracks
     - not routed
     - not read
     - dbf_top_ir.rst
   * - ``dbf_top``
     - grid trial G5: M8 and M9 dense, wide M5 and M7 over the macros, M6 over the tiles
     - final GDS, sign-off slack, electrical, power and IR (old tile)
     - +25.2
     - 0
     - +0.3
     - 41 edges by one track
     - 0
     - not read
     - dbf_top_ir.rst
   * - ``dbf_top``
     - G5 grid with the new tile, the sign-off port reference and the hold ECO at 6 ps
     - final GDS, flat timing
     - +21.1 (flat)
     - 0
     - +5.4 (flat)
     - 45 edges by two tracks
     - 0
     - not read
     - dbf_top_ir.rst
   * - ``dbf_tile``
     - release 1.0, recorded: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
       b40b6e2, whole sign-off run
     - SIGNOFF PASS
     - +27.3
     - 0
     - +10.6
     - 0
     - 0
     - 3,477
     - release_1.0.rst
   * - ``dbf_top``
     - release 1.0, recorded: ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
       b40b6e2, whole sign-off run
     - SIGNOFF PASS
     - +16.1
     - 0
     - +3.2
     - 45 edges by two tracks
     - 0
     - 7,634
     - release_1.0.rst, dbf_top_ir.rst
   * - ``dbf_tile``
     - release 1.0: ``make signoff`` from a clean clone of 4d7a8fb, whole sign-off run
     - SIGNOFF PASS
     - +27.3
     - 0
     - +10.6
     - not read
     - not read
     - 3,477
     - release_1.0.rst
   * - ``dbf_top``
     - release 1.0: ``make signoff`` from a clean clone of 4d7a8fb, whole sign-off run
     - SIGNOFF PASS
     - +16.1
     - 0
     - +3.2
     - not read
     - not read
     - 7,634
     - release_1.0.rst
   * - ``dbf_top_eco``
     - release 1.1 ECO, try 1: clip bit from the saturation of the shifted value
     - detailed routing, extracted
     - -156.8
     - not read
     - +6.1
     - not read
     - 0
     - not read
     - dbf_top_eco.rst
   * - ``dbf_top_eco``
     - release 1.1 ECO, try 2: saturation registered per phase, one repair round
     - repair, extracted
     - -61.0
     - not read
     - +6.1
     - not read
     - 0
     - not read
     - dbf_top_eco.rst
   * - ``dbf_top_eco``
     - release 1.1 ECO, try 3: compare of the sum ahead of the rounding adder, two repair
       rounds (the flow's own timing)
     - final views
     - +10.3
     - 0
     - +6.1
     - 36 edges by 38 tracks, incremental
     - 0
     - 7,689
     - dbf_top_eco.rst
   * - ``dbf_top_eco``
     - release 1.1 ECO, recorded: whole sign-off run with ``--record`` on the layout of try 3
     - SIGNOFF PASS
     - +15.4
     - 0
     - +3.2
     - not read
     - 0
     - 7,689
     - dbf_top_eco.rst
   * - ``dbf_tile``, ``dbf_top``, ``dbf_top_eco``
     - release 1.1: ``make signoff`` from a clean clone of 8b45336, whole sign-off runs
     - SIGNOFF PASS at each
     - +27.3, +16.1, +15.4
     - 0
     - +10.6, +3.2, +3.2
     - not read
     - 0
     - 3,477, 7,634, 7,689
     - release_1.1.rst
   * - ``dbf_tile``
     - release 2.0: product gates on the u, v and w sections (``--only slack,electrical,power``)
     - final views
     - +21.6
     - 0
     - +11.6
     - not read
     - 0
     - not read
     - power_release_2.0.rst
   * - ``dbf_top``
     - release 2.0, first layout: SRAM gates and gates on the window, hold and active-delay
       registers
     - global route, stopped by the gate
     - -83.2 (flow)
     - -4,985 (flow)
     - +5.1 (flow)
     - 50 edges by 2 tracks
     - not routed
     - not read
     - power_release_2.0.rst
   * - ``dbf_top``
     - release 2.0, SRAM gates alone (``--only slack,electrical,clocks,power``)
     - final views
     - +11.3
     - 0
     - +3.7
     - 49 edges by 2 tracks
     - 0
     - not read
     - power_release_2.0.rst
   * - ``dbf_tile``
     - release 2.0, power recovery after the tree (``--only slack,electrical,power``); dropped
     - final views
     - +25.4
     - 0
     - +11.4
     - not read
     - 0
     - not read
     - power_release_2.0.rst
   * - ``dbf_top``
     - release 2.0, repair margins of 12 ps setup and 8 ps hold (``--only slack,electrical``)
     - final views
     - +28.9
     - 0
     - +5.2
     - 36 edges by 2 tracks
     - 0
     - not read
     - power_release_2.0.rst
   * - ``dbf_tile``, ``dbf_top``
     - release 2.0: ``make signoff`` from a clean clone of 05aa127, whole sign-off runs
     - SIGNOFF PASS at each
     - +21.6, +28.9
     - 0
     - +11.6, +5.2
     - 36 edges by 2 tracks (top)
     - 0
     - 3,517, 7,710
     - release_2.0.rst
   * - ``dbf_tile``, ``dbf_top``
     - release 2.0's layouts on the steered run (``--only power,ir``)
     - power and drop
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - power_release_2.0_steered.rst
   * - ``dbf_top``
     - release 2.1, spares in the spine's bands, spine 78.30 um
     - global route (gate stopped)
     - -42.8
     - not read
     - +8.0
     - 70 edges by 2 tracks
     - not routed
     - not read
     - dbf_top_release_2.1_layout.rst
   * - ``dbf_top``
     - release 2.1, spares at the macro rows, spine 78.30 um
     - global route (gate stopped)
     - -8.9
     - not read
     - +8.2
     - 73 edges by 2 tracks
     - not routed
     - not read
     - dbf_top_release_2.1_layout.rst
   * - ``dbf_top``
     - release 2.1, spine 79.38 um
     - final views
     - +19.3 (global route)
     - not read
     - +8.1 (global route)
     - 78 edges by 2 tracks
     - 0
     - not read
     - dbf_top_release_2.1_layout.rst
   * - ``dbf_top``
     - release 2.1, M6 every 2.7 um over the tiles, centred
     - detailed route (extraction stopped)
     - +12.1 (global route)
     - not read
     - +8.1 (global route)
     - 49 edges by 2 tracks
     - 87 shorts
     - not read
     - dbf_top_release_2.1_layout.rst
   * - ``dbf_tile``, ``dbf_top``
     - release 2.1: whole sign-off runs with ``--record`` in the working build (0a0be25)
     - SIGNOFF PASS at each
     - +28.0, +22.7
     - 0
     - +8.5, +4.6
     - 55 edges by 2 tracks (top)
     - 0
     - 3,569, 7,768
     - dbf_top_release_2.1_layout.rst
   * - ``dbf_tile``, ``dbf_top``
     - release 2.1: ``make signoff`` from a clean clone of 342a9f6, whole sign-off runs
     - SIGNOFF PASS at each
     - +28.0, +22.7
     - 0
     - +8.5, +4.6
     - 55 edges by 2 tracks (top)
     - 0
     - 3,569, 7,768
     - release_2.1.rst
   * - ``dbf_top_eco``
     - release 2.1.1, first gate list: ``--only slack,electrical,frozen``
     - SIGNOFF FAIL (slack)
     - -1.0
     - -1.0
     - +4.6
     - held-nets route, no violation
     - 0 (router)
     - 7,768
     - release_2.1.1_eco.rst
   * - ``dbf_top_eco``
     - release 2.1.1, gates beside their drivers: every check but the function group
     - SIGNOFF FAIL (equiv, rtl at ``access_rdata[2]``; frozen on M1)
     - +22.7
     - 0
     - +4.6
     - held-nets route, no violation
     - 0
     - 7,768
     - release_2.1.1_eco.rst
   * - ``dbf_top_eco``
     - release 2.1.1, read term with the response's condition: whole run with ``--record``
     - SIGNOFF PASS
     - +22.7
     - 0
     - +4.6
     - held-nets route, no violation
     - 0
     - 7,768
     - release_2.1.1_eco.rst
   * - ``dbf_tile``, ``dbf_top_eco``
     - release 2.1.1: ``make signoff`` from a clean clone of ff93c83, whole sign-off runs
     - SIGNOFF PASS at each
     - +28.0, +22.7
     - 0
     - +8.5, +4.6
     - held-nets route, no violation (top)
     - 0
     - 3,569, 7,768
     - release_2.1.1_eco.rst
   * - ``dbf_tile``
     - release 3.0 trial at 0.666 ns, release 2.1's floorplan and settings: flow to routing
     - routed
     - +13.9
     - 0
     - +10.3
     - 2 edges, 1 track
     - 0
     - 3,621 (flow, routed)
     - speed_grade_trial.rst
   * - ``dbf_tile``
     - release 3.0 trial: sign-off ``--only slack,electrical``
     - slack and electrical passed
     - +19.8
     - 0
     - +9.8
     -
     -
     -
     - speed_grade_trial.rst
   * - ``dbf_top``
     - release 3.0 trial at 0.666 ns, release 2.1's floorplan and settings: flow to routing
     - routed, 52 endpoints failing in the flow
     - -27.2
     - -469.6
     - +6.2
     - 77 edges, 3 tracks at most
     - 0
     - 80,819 (flow, with tiles and macros)
     - speed_grade_trial.rst
   * - ``dbf_top``
     - release 3.0 trial: sign-off ``--only slack,electrical``
     - slack failed (28 of 24,616 endpoints), electrical passed
     - -23.7
     - -182
     - +3.4
     -
     -
     -
     - speed_grade_trial.rst
   * - flat, both levels
     - release 3.0 trial: flat timing on sign-off's parasitics
     - failed
     - -38.1
     - -510.9
     - -0.7
     -
     -
     -
     - speed_grade_trial.rst
   * - ``dbf_tile``
     - release 3.0 trial: whole sign-off run
     - SIGNOFF OPEN (record)
     - +19.8
     - 0
     - +9.8
     -
     - 0
     - 3,590
     - speed_grade_trial.rst
   * - ``dbf_top``
     - release 3.0 trial: whole sign-off run
     - SIGNOFF FAIL (record; slack and levels open)
     - -23.7
     - -182
     - +3.4
     -
     - 0
     - 7,835
     - speed_grade_trial.rst
   * - ``dbf_top``
     - closure run 2: combiner RTL, edge registers locked, bus leaf, chain ends at pins
     - routed
     - +4.8 (flow), +7.4 (sign-off)
     - 0
     - +5.7
     - 37 edges, 2 tracks at most
     - 0
     - not kept
     - release_3.0_closure.rst
   * - ``dbf_top``
     - closure run 4: capture registers locked at their tile pins, not kept
     - routed
     - +16.0 (flow, after ECO)
     - 0
     - +6.0
     - 35 edges, 3 tracks at most
     - 0
     - 80,926 (flow)
     - release_3.0_closure.rst
   * - ``dbf_top``
     - closure runs 9 and 10: first stages only, then the new tile views
     - global route, stopped by the gate
     - -13.4, -21.3
     -
     - +8.1, +7.7
     - 46 and 51 edges
     - not routed
     -
     - release_3.0_closure.rst
   * - ``dbf_tile``
     - release 3.0: whole sign-off run with ``--record``
     - SIGNOFF PASS
     - +23.4
     - 0
     - +11.4
     - none
     - 0
     - 3,596 (sign-off)
     - release_3.0_closure.rst
   * - ``dbf_top``
     - release 3.0: whole sign-off run with ``--record``
     - SIGNOFF PASS
     - +15.0
     - 0
     - +3.7
     - 44 edges, 2 tracks at most
     - 0
     - 7,829 (sign-off, top's own cells)
     - release_3.0_closure.rst
   * - flat, both levels
     - release 3.0: flat timing on sign-off's parasitics, port paths as sign-off reads them
     - passed
     - +15.0
     - 0
     - +4.6
     -
     -
     -
     - release_3.0_closure.rst
   * - ``dbf_b2_tile``
     - derivative, first pass: flow at 0.666 ns
     - routed, GDS
     - +10.9
     - 0
     - +14.0
     - no edge short of tracks
     - 0
     - 1,822.5 (routed)
     - dbf_b2_first_pass.rst
   * - ``dbf_b2_tile``
     - derivative, first pass: whole sign-off run, recorded
     - SIGNOFF PASS, 27 passed
     - +20.2
     - 0
     - +8.0
     -
     - 0 judged
     - 1,800.9 (sign-off)
     - dbf_b2_first_pass.rst
   * - ``dbf_b2_top``
     - derivative, first pass: flow at 0.666 ns
     - ECO round, GDS
     - +13.4
     - 0
     - +7.5
     - 0 edges
     - 0
     - 4,555 (routed)
     - dbf_b2_first_pass.rst
   * - ``dbf_b2_top``
     - derivative, first pass: first whole sign-off run
     - SIGNOFF FAIL, 29 passed (structure: 18 unread inputs not listed; record: no row)
     - +17.1
     - 0
     - +6.5
     -
     - 0 judged
     - 4,554.8 (sign-off, top's own cells)
     - dbf_b2_first_pass.rst
   * - ``dbf_b2_top``
     - derivative, first pass: whole sign-off run, recorded
     - SIGNOFF PASS, 30 passed
     - +17.1
     - 0
     - +6.5
     -
     - 0 judged
     - 4,554.8 (sign-off, top's own cells)
     - dbf_b2_first_pass.rst
   * - flat, derivative
     - first pass: flat timing on sign-off's parasitics
     - passed
     - +15.8
     - 0
     - +6.5
     -
     -
     -
     - dbf_b2_first_pass.rst
   * - both levels, four beams
     - ``make signoff`` from a clean clone of af7f54a (the checkout with the derivative)
     - SIGNOFF PASS at both (28 and 31 passed), every own check passed
     - +23.4, +15.0
     - 0
     - +11.4, +3.7
     -
     - 0 judged
     - as release 3.0
     - dbf_b2_first_pass.rst
   * - both levels, derivative
     - ``make signoff BEAMS=2`` from the same clone
     - SIGNOFF PASS at both (28 and 31 passed), every own check passed
     - +20.2, +17.1
     - 0
     - +8.0, +6.5
     -
     - 0 judged
     - 1,800.9, 4,554.8
     - dbf_b2_first_pass.rst
   * - ``dbf_b2_tile``
     - derivative closure: flow at 0.666 ns, constraints read again on the global routes, 12 ps hold margin
     - routed, GDS
     - +15.8
     - 0
     - +12.3
     - no edge short of tracks
     - 0
     - 1,823 (routed)
     - dbf_b2_closure.rst
   * - ``dbf_b2_tile``
     - derivative closure: whole sign-off run, then slack and power recorded
     - SIGNOFF PASS, 28 passed
     - +20.5
     - 0
     - +11.7
     -
     - 0 judged
     - 1,800.5 (sign-off)
     - dbf_b2_closure.rst
   * - ``dbf_b2_top``
     - derivative closure: flow at 0.666 ns, ingress room, clock pin, early leaf, 8 ps in the last round
     - ECO round, GDS
     - +23.7
     - 0
     - +8.1
     - 0 edges
     - 0
     - 4,564 (sign-off, top's own cells)
     - dbf_b2_closure.rst
   * - ``dbf_b2_top``
     - derivative closure: whole sign-off run, recorded
     - SIGNOFF PASS, 30 passed
     - +22.95
     - 0
     - +7.9
     -
     - 0 judged
     - 4,564.0 (sign-off, top's own cells)
     - dbf_b2_closure.rst
   * - all four levels
     - release 3.1: ``make signoff`` from a clean clone of e3037a5, both configurations side by side
     - SIGNOFF PASS at all four (28, 31, 28 and 31 passed), every own check of both configurations passed
     - +23.4, +15.0, +20.5, +22.95
     - 0
     - +11.4, +3.7, +11.7, +7.9
     -
     - 0 judged
     - as release 3.0 and the closure
     - dbf_b2_closure.rst
