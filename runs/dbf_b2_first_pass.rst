Two-beam derivative, first full pass at 0.666 ns
================================================

The two-beam derivative (``dbf_b2_tile``, ``dbf_b2_top``) was built from the same RTL with
``DBF_TWO_BEAMS`` defined, laid out anew at both levels with ``make ... BEAMS=2`` and taken
through scan, the clock tree, routing, the ECO round and the GDS. Each level then had a whole
sign-off run in both modes, flat timing and every own check. The layouts and figures below
come from commit 6eb8d83 and the working build (build/dbf_b2_tile, build/dbf_b2_top,
build/signoff/). The four-beam design of release 3.0 was rebuilt from the same checkout at
six threads, and its tile and top DEFs, floorplan to final, are byte-identical to release
3.0's (tile final DEF 247fdc67, top b6670341 by MD5). CI from a clean clone of af7f54a
rebuilt both configurations and gave the same four-beam DEFs and the derivative's DEFs of this
pass (tile 0ed04c3d, top be707594). ``make signoff`` (four beams) from a clean clone of
af7f54a beside the working checkout then gave SIGNOFF PASS at the tile (28 passed) and the top
(31 passed) and passed every own check, in 57 minutes, so release 3.0 still signs off as
released from this checkout. ``make signoff BEAMS=2`` from the same clone gave SIGNOFF PASS
at ``dbf_b2_tile`` (28 passed) and ``dbf_b2_top`` (31 passed, ``record`` within its rows and the
die-area goals met) and passed every own check, in 36 minutes, on the DEFs of this pass.

.. image:: dbf_b2_top_routed.png
   :width: 600

The placed top is in dbf_b2_top_placed.png.

Cells and outlines
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbf_b2_tile``
     - ``dbf_b2_top``
     - plan
   * - first synthesis, cells
     - 10,298 (1,768 registers)
     - 21,635 with the tile as a black box
     - 12,000 and 32,000 placed
   * - synthesis of the laid-out netlist, cells
     - 10,298
     - 21,650
     -
   * - placed cells in the flow, taps and fill aside
     - 11,904 (placement), 11,970 (global route)
     - 27,756 (placement), 32,742 (after the ECO round)
     - about 11,300 and 30,800
   * - die
     - 34.344 x 85.86 um, 2,948.8 um2
     - 293.76 x 234.9 um, 69,004 um2
     - as planned
   * - cell area at sign-off
     - 1,800.9 um2
     - 4,554.8 um2 (the top's own cells)
     - about 1,815 and 4,400 um2

The top's placed cells came out 6% above the plan's estimate, because hold repair added 1,051
buffers on the macro and edge-register paths, against the four-beam ratio that the plan
scaled. Both levels stay far inside the specification's ceilings (24,000 and 64,000).

Stage tables
------------

Flow reports at SS with derates and uncertainty, hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - tile
     - placement
     - +20.7
     - 0
     - +38.6
     -
     -
     - 11,904
     - 1,808.7
   * - tile
     - clock tree
     - +15.8
     - 0
     - +11.1
     -
     -
     - 11,965
     - 1,822.5
   * - tile
     - global route
     - +8.6
     - 0
     - +11.1
     - no edge short of tracks
     -
     - 11,970
     - 1,823.4
   * - tile
     - routed, extracted
     - +10.9
     - 0
     - +14.0
     -
     - 0
     - 11,965
     - 1,822.5
   * - top
     - global placement
     - +40.1
     - 0
     - +16.0
     -
     -
     - 21,650
     - 3,662
   * - top
     - placement
     - +38.5
     - 0
     - +25.4
     -
     -
     - 27,756
     - 4,177
   * - top
     - clock tree
     - -2.9 (1 endpoint)
     - -2.9
     - +3.8
     -
     -
     - 29,115
     - 4,261
   * - top
     - global route
     - +12.2
     - 0
     - +8.3
     - 0 edges
     -
     - 32,739
     - 4,554
   * - top
     - routed, extracted
     - +13.5
     - 0
     - +7.5
     -
     - 0 (router, check, antenna)
     - 32,739
     - 4,554
   * - top
     - after the ECO round
     - +13.4
     - 0
     - +7.5
     -
     - 0
     - 32,742
     - 4,555

The miss after the tree was ``ingress_valid[4]`` to ``u_ingress.edge_data[109]``, behind a
112 ps hold cell that pads FF hold where the edge register's leaf is 45 ps later than the
reference register. Repair on the global routes recovered it. The ECO round swapped no cell to
SLVT and added no delay cell. The clock report gives 31.9 ps of register skew at SS (release
3.0's top 53.1 ps).

Worst paths by class
--------------------

The top's routed design read class by class with one corner loaded (flow parasitics, SS for
setup and FF for hold, in ps). The flow's own two-corner figure for the ingress endpoint
``ingress_data[215]`` is +13.4 ps.

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - routed
     - routed hold
   * - scan outputs
     - +58.4
     - +22.4
     -
   * - ingress
     - +107.5
     - +33.9
     - +9.5
   * - combiner and egress
     - +38.5
     - +35.7
     - +8.0
   * - configuration bus
     - +89.0
     - +54.1
     - +9.7
   * - control
     - +43.8
     - +54.8
     - +7.5
   * - macro read address
     - +71.0
     - +59.6
     - +11.4
   * - scan inputs
     - +72.1
     - +83.2
     - +16.5
   * - gather
     - above +150
     - +85.4
     - +10.4
   * - window to tiles
     - above +150
     - +136.0
     -
   * - macro read
     - +135.8
     - above +150
     -

The smaller die shortens the paths that the four-beam closure fought: the gather from the
westmost tiles is about 200 um (217 um in four beams) and has +85.4 ps, and the combiner, which
missed first in the four-beam trial, has +35.7 ps. No path asked for an RTL change.

Whole sign-off runs
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbf_b2_tile``
     - ``dbf_b2_top``
     - limit or goal
   * - verdict
     - SIGNOFF PASS, 27 passed (recorded run)
     - SIGNOFF PASS, 30 passed (recorded run)
     -
   * - setup at SS, 0.666 ns
     - +20.2 ps (``section_w_odd.addend`` to ``result``)
     - +17.1 ps (``ingress_valid[4]`` to ``u_ingress.edge_data[102]``)
     - 0
   * - hold at FF
     - +8.0 ps (``scan_in[2]`` to a Booth register's scan input)
     - +6.5 ps (a delay shadow register to a capture register's scan input)
     - 0
   * - outputs, setup and hold
     - +61.1, +44.9 ps
     - +86.2 ps (``scan_out[8]``), +49.6 ps at FF
     - 0
   * - at the specification's 0.714 ns, setup and hold
     - +68.2, +8.0 ps
     - +65.1, +6.5 ps
     - 0
   * - power, steered run at TT
     - 9.99 mW
     - 265.8 mW
     - 11.6 and 294 mW
   * - static drop, VDD and VSS
     - 0.201%, 0.184%
     - 1.49%, 1.47%
     - 0.5% and 2.5%
   * - port skew at SS
     -
     - 14.1 ps of 33.3
     -
   * - clock slew at TT, worst pin
     -
     - 28.2 ps of 60
     -
   * - mutants caught, all and control
     - 30/30, 20/20
     - 30/30, 20/20 (100% by the bench alone)
     - 26 and 14
   * - lines and branches
     - 100%, 100%
     - 99.17%, 98.74%
     - 90%

The first whole run of the top (build/signoff/dbf_b2_top.first) failed two checks. ``structure``
found 18 unread inputs, ``pwdata[31:16]`` and ``pstrb[3:2]``: with two beams no register has a
writable field in bits 31:16, which hold beams 2 and 3 of DELAY and SHIFT, so the derivative's
configuration lists them under ``[[allow]]`` with that reason. ``record`` failed because
runs/signoff.csv had no row for the level yet. The recorded run
(build/signoff/dbf_b2_top) gave SIGNOFF PASS with 30 passed, ``levels`` on the tile's PASS. The 0.714 ns figures come from
``CORE_PERIOD_PS=714 signoff run ... --only slack`` into build/signoff/rating_dbf_b2_tile and
rating_dbf_b2_top. Paths that touch the macros rest on their typical-only view and are
estimates, as are the drop figures, which take 3 mW a macro.

The top's static drop came out at 1.49%, not the 2.7% that the second plan review estimated
from the bump grid's edge gaps (design review, B2-8), so the bump rule stays as in four beams.

Flat timing and own checks
--------------------------

``make own-checks BEAMS=2`` ran every own check on the derivative's builds and the first whole
runs' parasitics and power tables (logs under build/checks/NAME.dbf_b2_top). All passed with
their failing cases failing, but for one case: the slice check's case moved a register of beam
2, which the two-beam tile does not have, so it stopped before judging anything. The case now
takes the beam from the configuration (beam 1 at two beams, beam 2 at four), and ``make
tile-slices-test BEAMS=2`` then passed with the moved register failing the check.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, setup at SS and hold at FF
     - +15.8 ps and +6.5 ps flat; port paths read as sign-off reads the top +19.4 and +7.1 ps
       (old rule +23.2 and -0.7 ps on six ingress valid paths); the tiles' views agree with the
       flat reading within 3.6 ps of setup
   * - IR estimate, VDD
     - tile 0.210%, top 1.191%, sum 0.486% at ``u_tile_10`` (share 0.5%, 2.5% and 3%)
   * - slice check
     - 1,652 registers, largest distance 0.000 um
   * - scan shift
     - tile 4 x 442 stages; top chains 0 to 14 at 1,813 and 1,814, chain 15 at 70, spread 0.1%
   * - SLVT share
     - tile 6.4%, top 7.7%
   * - routed floorplan
     - both levels pass: outlines 0.400 and 1.251, top utilization 21.7% of its rows, keep-out
       free of cells and of shapes below M6, 12 macros in their places, channels 1.512 um
   * - spare check
     - both levels pass; the revision ties read 0x031
   * - four-state check after reset, clip limits, product gate proof
     - pass, with their cases failing
   * - hand-off views
     - LEF, Liberty and netlist checks pass at both levels

The top's utilization is low because the die is set by the tile rows and the keep-out: the
strip east of the tiles holds only the combiner's last levels, the egress registers, the
control unit and spares.

What the closure needs
----------------------

- Hold is the thin side at both levels: the tile's worst is a scan input port path at
  +8.0 ps, and the top's a capture register's scan input at +6.5 ps, where the flow read
  +7.5 ps against its own margin of 8 ps.
- ``clk`` enters under a core M7 strap (B2-9). The pin moves one track off it.
- The ingress edge registers stand a median 7.7 um and up to 20.0 um from their ports, because
  the macro row leaves one flop a row beside column 0's macro (B2-10). The ingress class has
  +33.9 ps now.
- The configuration bus's early leaf came out 21 ps ahead in the clock stage and 11 ps in the
  final clock report, against its setting of 40 ps. That class has +54.1 ps, so it does not
  bind.
- The tile's slow view leaves 10.9 ps of minimum period at the top (``min_period`` on
  ``u_tile_0/clk``).

Not run here: the hand-off views of the derivative were built and checked by the own
hand-off checks, and no ECO of a frozen database was needed.
