Release 1.1: the CLIP ECO on the routed top
===========================================

The CLIP register (Arborg-DBF interface, Clip status) reaches the signed-off top of release 1.0
as a functional ECO. ``make eco-final`` applies eco/ to a copy of the sources, synthesizes the
patched RTL with release 1.0's script and settings, plans the difference between the two
netlists on the routed 1.0 netlist (``scripts/eco_plan.py``), enters the plan into the routed
database with every start cell locked, routes only the touched nets, repairs the touched cone
in two rounds and writes the final views. The stages take about three minutes on six threads.

Patch and plan
--------------

The patched synthesis has 37,749 cells against 37,560. The planner gives every net a signature
by bit-parallel simulation (8,192 random and 12,817 targeted patterns) and takes the change as
the ends whose signatures differ. This rests on simulation, not proof. The equivalence checks
of the ECO netlist against the patched RTL (``make eco-equiv`` and sign-off's ``equiv``) prove
the result.

::

  layout against old: 26727 endpoints, 0 differ, 0 missing, 0 extra
  change: 68 changed endpoints, 13 new registers, 0 removed endpoints
  cones copied whole: u_combiner.gen_beam*saturated_pair*, 16 ends, 556 nets
  plan: 581 cells, 80 reconnections, written to build/dbf_top_eco/plan.json
  check: pass

- The 68 changed ends are the read data and error registers of both sides of the bridge:
  ``prdata_reg[31:0]``, ``pready_reg``, ``pslverr_reg`` and ``state[1]`` on the APB side, and
  ``access_rdata[31:0]`` and ``access_error`` on the core side.
- The 13 new registers (eight saturation bits, four flags and the address decode) are scan
  flops on the nearest clock leaf and scan-enable net. Each is stitched between two flops of
  its nearest core chain: chains 0 to 14 go from 3,520-3,522 to 3,520-3,527 stages, a spread
  of 0.2%, and the scan shift check passes on all 16 chains of the ECO netlist.
- The plan adds 581 cells, reuses 491 nets of the layout, removes the 132 gates that then drive
  nothing, and touches 1,303 nets. A failing case of the planner (one new AND gate made an OR)
  fails its self-check (``tests/cases/eco_plan_wrong_gate.py``).
- On the first plan the check patterns found one end that the plan patterns had passed
  (``gen_beam[3].saturated_pair[1]``). A net is now reused only where a second pattern set
  agrees, and an end that the check patterns still catch has its cone copied whole.

Timing of the patch
-------------------

The change costs nothing in function, but three tries were needed to keep the combiner's
shift and saturation stage, the top's tightest logic, at its release slack. Each was judged on
the extracted ECO layout (setup at SS).

.. list-table::
   :header-rows: 1

   * - try
     - clip compare
     - before repair
     - after repair
     - cause
   * - 1
     - saturation of ``scaled``, OR and valid registered as one bit
     - -156.8 ps at ``gen_beam[3].clip_detect``
     - not repaired
     - the new compare hung six gates behind the saturation select, and reused shift decode
       nets doubled their loads (``shift_active[1]`` QN from 6 to 12 loads, 55 to 112 ps of
       slew), which cost the release's ``shifted`` paths 52 ps
   * - 2
     - saturation of ``scaled`` per phase, registered, valid at the egress edge
     - -106.0 ps at ``access_rdata[14]``
     - -61.0 ps at ``gen_beam[2].shifted[29]``
     - new loads on the shift decode again, and the repair may not resize start cells
   * - 3
     - the sum against the active shift's limits, ahead of the rounding adder, cone copied
     - -129.9 ps (unsized new cells)
     - +10.3 ps (extracted, after two rounds)
     - the compare loads only the registers; new loads on start nets with less than 30 ps of
       slack go behind a buffer beside the driver

Try 3 is the release 1.1 RTL. The plan states why the compare on the sum is the combiner's
own saturation (Arborg-DBF design plan, Pipeline and latency); a brute-force comparison of the
two forms over every 20-bit sum at every shift from 0 to 4 gave no mismatch. The repair keeps
start cells at their sizes and places and lets only the touched nets take buffers. The first
round added or changed 129 cells, 76 of them buffers that take new loads off start nets, and
the second round 5. One
start buffer that the repair shifted by a site was put back, and the stage stops if any start
cell has moved. No end came within 6 ps of hold, so the ECO added no delay cells.

::

  ECO repair: before, setup WNS -129.9 ps, hold WNS 6.1 ps
  ECO repair: 76 start nets with new loads behind a buffer
  ECO repair: after, setup WNS 3.6 ps, hold WNS 6.1 ps
  ECO repair: before, setup WNS 3.6 ps, hold WNS 6.1 ps
  ECO repair: after, setup WNS 10.3 ps, hold WNS 6.1 ps

Sign-off of the ECO top
-----------------------

A whole sign-off run of signoff/dbf_top_eco.toml with ``--record`` on this layout wrote the ECO
top's rows of runs/signoff.csv (commit 8b45336):

::

  PASS  equiv        6 of 6 items passed, 174 s
  PASS  frozen       7 of 7 items passed, 352 s
  PASS  slack        48 of 48 items passed, 528 s
  PASS  ir           2 of 2 items passed, 945 s
  PASS  drc          3 of 3 items passed, 1551 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS dbf_top_eco: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - ECO top
   * - setup, function, SS
     - +16.1 ps
     - +15.4 ps (``ingress_valid[1]`` to ``u_ingress.edge_data[34]``, a path that the ECO does
       not touch)
   * - hold, FF
     - +3.2 ps
     - +3.2 ps
   * - static drop
     - 2.14% VDD (15.0 mV), 1.74% VSS
     - 2.14% VDD (15.0 mV), 1.74% VSS
   * - cells added, removed, resized, moved
     -
     - 686, 132, 0, 0
   * - nets rerouted
     -
     - 1,679
   * - placed cells, cell area
     - 52,959, 7,634 um2
     - 53,513, 7,689 um2
   * - flat timing with the tiles (own check)
     - +21.1 ps setup, +5.4 ps hold
     - +10.2 ps setup, +5.6 ps hold
   * - own IR estimate, top and sum
     - 0.91% and 0.76%, 0.40% and 0.47%
     - 0.91% and 0.76%, 0.40% and 0.47%

Goals and their derivation: the patch's synthesis gives 581 cells (13 registers), 132 dead
gates and 1,303 touched nets. The goals allow a quarter more cells for the repair (730) and
half as many nets again for the repair's nets and the router's neighbours (1,950); no start
cell may move. The global router's incremental pass left 96 of overflow on 1,171 nets and
rerouted them with their neighbours, which is where the 1,679 nets come from.

What was not checked or stays open: the frozen check took the fill as it found it (2,592 start
fill cells were displaced by new cells and the rows got new fill). The flat timing's setup
margin fell from +21.1 to +10.2 ps: its worst end is now the new compare itself
(``u_combiner.gen_beam[2].saturated_pair[1]``, +10.3 ps), which sign-off times at more than
its worst +15.4 ps.
