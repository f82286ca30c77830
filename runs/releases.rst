Releases
========

A release of Arborg-DBF is one commit of this repository, named by its hash. The repository
carries no tags. Each release below was signed off by a ``make signoff`` run from a clean
clone of that commit, whose record names the runs and their figures.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what changed
     - runs that signed it off
   * - 1.0
     - 4d7a8fb
     - First release: the tile and the top signed off, with the hand-off views of both levels
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of b40b6e2 wrote
       runs/signoff.csv (committed in 2583b0f), then ``make signoff`` from a clean clone of
       4d7a8fb gave SIGNOFF PASS at both levels and every own check passed, in 58 minutes
       (runs/release_1.0.rst)
   * - 1.1
     - 8b45336
     - The CLIP status register, as a functional ECO on the routed top of release 1.0 (eco/,
       flow/dbf_top_eco/, signoff/dbf_top_eco.toml); the tile and the release 1.0 top are
       unchanged
     - a whole sign-off run of the ECO top with ``--record`` wrote its rows of
       runs/signoff.csv (committed in 8b45336), then ``make signoff`` from a clean clone of
       8b45336 gave SIGNOFF PASS at the tile, the 1.0 top and the ECO top and every own check
       passed, in 87 minutes (runs/release_1.1.rst)
   * - 2.0
     - 05aa127
     - Power revision: the CLIP patches folded into the RTL, clock gates on the SRAM macros'
       clocks and on the tile's product registers while their coefficient is zero; tile 11.57
       mW (13.79 in 1.1), top 406.6 mW (480.7), both levels laid out anew in the same die
     - whole sign-off runs of both levels with ``--record`` in the working build wrote
       runs/signoff.csv (committed in 141fa25), then ``make signoff`` from a clean clone of
       05aa127 beside the working checkout gave SIGNOFF PASS at both levels with ``lock``
       passed, and every own check passed, in 67 minutes (runs/release_2.0.rst)
   * - 2.1
     - 342a9f6
     - Spare clusters at both levels (24 in the tile, 46 at the top, with ``make
       check-spares``), the REVISION register from tie cells that metal can flip (reads
       0x00000021), power and drop on the steered run (tile 20.52 mW, top 521.8 mW against
       release 2.0's 20.655 and 523.67), the top's register skew back to 35.4 ps
     - whole sign-off runs of both levels with ``--record`` in the working build of 0a0be25
       wrote runs/signoff.csv (committed in 342a9f6), then ``make signoff`` from a clean clone
       of 342a9f6 beside the working checkout gave SIGNOFF PASS at both levels with ``lock``
       passed, and every own check passed, the spare check among them, in 72 minutes
       (runs/release_2.1.rst)

   * - 2.1.1
     - ff93c83
     - STROBE in CTRL bit 2 and REVISION 0x00000121, a change of metal and via alone on release
       2.1's routed top from 13 of its spares and one revision tie (eco/, flow/dbf_top_eco/,
       signoff/dbf_top_eco.toml); masks V1, M2, V2, M3, V3 and M4 change; the tile and every
       base layer are release 2.1's
     - a whole sign-off run of release 2.1.1's top with ``--record`` in the working build wrote
       its rows of runs/signoff.csv (committed in ff93c83), then ``make signoff`` from a clean
       clone of ff93c83 beside the working checkout gave SIGNOFF PASS at the tile and at
       release 2.1.1's top with ``lock`` passed and ``[frozen]`` passed against release 2.1's
       top, and every own check passed, the layer comparison among them, in 66 minutes
       (runs/release_2.1.1_eco.rst); the flat setup margin stayed open in signoff/pending at
       that release
   * - 3.0
     - 30480f2
     - The 1.50 GHz speed grade: the core clock at 0.666 ns at both levels, release 2.1.1's
       STROBE in the base RTL, REVISION 0x00000030, the combiner's quarter sums by column pair
       and its total on a prefix adder, both levels laid out anew in release 2.1's die, pins
       and bumps; tile 22.91 mW, top 562.6 mW; the 1.40 GHz grade's slack read on the same
       layouts
     - whole sign-off runs of both levels with ``--record`` in the working build wrote
       runs/signoff.csv (committed in 30480f2), then ``make signoff`` from a clean clone of
       30480f2 beside the working checkout gave SIGNOFF PASS at both levels with ``lock``
       passed against the locked testbench, and every own check passed, the slice check and
       the flat timing check among them, in 62 minutes (runs/release_3.0_closure.rst);
       signoff/pending holds no row
   * - 3.1
     - e3037a5
     - The two-beam derivative (``dbf_b2_tile``, ``dbf_b2_top``, 12 macros, ID 0x0DBF0102,
       REVISION 0x00000031) from the same RTL with ``DBF_TWO_BEAMS`` defined, at 0.666 ns; tile
       +20.5/+11.7 ps and 9.98 mW, top +22.95/+7.9 ps and 266.1 mW; release 3.0's four-beam
       design rebuilt byte-identical
     - whole sign-off runs of the derivative's levels in the working build wrote its rows of
       runs/signoff.csv (committed in e3037a5), then ``make signoff`` from a clean clone of
       e3037a5 gave SIGNOFF PASS at all four levels with ``lock`` passed, and every own
       check of both configurations passed, in 124 minutes (Two-beam derivative closure at
       0.666 ns); signoff/pending holds no row

The ECO of release 1.1 (the patches in eco/, the ECO stage and planner in flow/dbf_top_eco/
and scripts/, and signoff/dbf_top_eco.toml with its make and CI targets) stays in release
1.1's commit 8b45336. The commit that applied the patches to rtl/, tb/ and designs/ took the
ECO out of the tree, so that HEAD builds one design. Release 2.1.1's eco/ and
flow/dbf_top_eco/ are its own, written afresh for a metal-only change. They stay in release
2.1.1's commit ff93c83 in the same way: commit 7c11a94 applied its patches to rtl/, tb/ and
designs/ for release 3.0 and took the metal fix, its configuration, make and CI targets and the
layer comparison out of the tree.

Release 3.1: the two-beam derivative
------------------------------------

Release 3.1 is the first release of the two-beam derivative, at commit e3037a5. It had
its first full pass and its RTL freeze (Two-beam derivative, first full pass at 0.666 ns) and
then its closure (Two-beam derivative closure at 0.666 ns), which fixed the tile's hold, the
top's last hold round, the clock pin, the ingress edge registers' room and the configuration
bus leaf. The README gives the release's figures against the targets. The figures below are
those of the first pass, kept for the history.

The derivative forms two beams per tile for a radio unit with two beams per polarization, with
the same converters, clocks, chip interface and per-beam function (Arborg-DBF design plan,
Two-beam derivative). It is the same RTL, testbench, constraints and flow library with
``DBF_TWO_BEAMS`` defined, built by ``make ... BEAMS=2`` into build/dbf_b2_tile and
build/dbf_b2_top. Each subarray has one 1R1W 64 x 64 macro for both beams, the egress is
``egress_data[63:0]`` and ``egress_valid[1:0]``, ID reads 0x0DBF0102 and REVISION 0x00000031,
and accesses to beams 2 and 3 behave as the interface notes say (Arborg-DBF interface,
Two-beam derivative). The tile is 34.344 x 85.86 um and the top 293.76 x 234.9 um, with one
macro row in a spine that the ingress pins size (Top floorplan, Two-beam derivative). Without
``BEAMS`` make builds release 3.0's four-beam design, whose tile and top DEFs from this
checkout are byte-identical to release 3.0's.

The figures come from the first pass at commit 6eb8d83, in the working build (Two-beam
derivative, first full pass at 0.666 ns). They are whole sign-off runs of both levels at
0.666 ns, their ``--only slack`` rating at 0.714 ns, flat timing and the own checks. Timing is
at SS with 5% derates and the specification's uncertainty, hold at FF. Figures on the SRAM's
typical-only view and the drop are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbf_b2_tile``
     - ``dbf_b2_top``
     - limit, goal or budget
     - run
   * - sign-off verdict
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 30 passed
     -
     - ``build/signoff/dbf_b2_tile``, ``build/signoff/dbf_b2_top``
   * - setup, hold at 0.666 ns
     - +20.2, +8.0 ps
     - +17.1, +6.5 ps
     - at least +10 and +10 (tile), +10 and +3 (top)
     - same
   * - setup, hold at 0.714 ns
     - +68.2, +8.0 ps
     - +65.1, +6.5 ps
     - at least 0
     - ``build/signoff/rating_dbf_b2_tile``, ``rating_dbf_b2_top``
   * - flat timing, setup and hold
     -
     - +15.8, +6.5 ps (port paths +19.4, +7.1)
     - at least +10, +3
     - ``make check-flat-timing BEAMS=2``
   * - first synthesis, cells
     - 10,298
     - 21,635 (tile as a black box)
     - planned 12,000 and 32,000 placed, ceilings 24,000 and 64,000
     - ``build/dbf_b2_*/reports``
   * - placed cells (flow)
     - 11,970
     - 32,742
     -
     - the flow's reports
   * - power on the steered run at TT
     - 9.99 mW
     - 265.8 mW (an estimate)
     - at most 11.6 and 294 mW
     - whole sign-off runs
   * - static drop, VDD
     - 0.201%
     - 1.49% (an estimate)
     - at most 0.5% and 2.5%
     - whole sign-off runs
   * - SLVT share
     - 6.4%
     - 7.7%
     - at most 35%
     - ``make check-slvt BEAMS=2``
   * - latency, throughput
     - 20 and 21 cycles port to port, 2 samples per beam and cycle
     - 20 and 21 cycles port to port, 2
     - at most 25 cycles port to port, at least 2
     - testbench runs ``workload``, ``steered``
   * - mutants, all and control; lines and branches
     - 30/30, 20/20; 100%, 100%
     - 30/30, 20/20; 99.17%, 98.74%
     - 26 and 14; 90%
     - function checks at both levels

The whole sign-off runs of both levels in both modes gave SIGNOFF PASS at the tile with 27
passed and at the top with 30 passed in the recorded run, after the first run's structure
listing. Flat timing and every own check with its failing case passed, with their failing
cases failing, once the slice check's case took a beam that the two-beam tile has. The RTL
froze with this pass (RTL freeze). ``make signoff BEAMS=2`` from a clean clone of af7f54a
beside the working checkout then gave SIGNOFF PASS at the tile (28 passed) and the top (31
passed, ``lock``, ``levels``, ``record`` and the die-area goals among them) and every own check
passed, in 36 minutes, on the same DEFs.

``make ci`` runs both configurations. It passed from a clean clone of af7f54a with an empty
HOME in 16.4 minutes, all four levels' function checks and both configurations' layouts among
them, and its four-beam DEFs were byte-identical to release 3.0's and its derivative DEFs to
those of the first pass. Before the derivative it passed from 3cd0c5c (release 3.0 with its
record) in 13 minutes.

Open for the derivative's closure after the first pass: the tile's hold of +8.0 ps (a scan
input port path) is under the tile's +10 ps budget, the flow's hold at the top is +7.5 ps
after the ECO round against the flow's own margin of 8 ps (sign-off reads +6.5 ps), the clock
pin stands under a core M7 strap (Arborg-DBF design review, B2-9), and the ingress edge
registers stand up to 20 um from their ports (B2-10). The record lists the rest (Two-beam
derivative, first full pass at 0.666 ns, What the closure needs). The closure and release
3.1's record follow.

Weaknesses of the derivative:

- REVISION reads 0x00000031, which a later four-beam base-layer release 3.1 would read too.
  ID's beam count tells the two builds apart.
- A DELAY or SHIFT write whose beam 2 or 3 field is out of range ends with OKAY and sets beams
  0 and 1, where the four-beam design answers PSLVERR, since those fields are ignored at two
  beams (Arborg-DBF interface, Two-beam derivative).
- The tile's own bench alone catches 70.0% of the control mutants, the bar at a release, as in
  four beams. The product gate bench makes up the rest outside ``--release``.
- The second plan review estimated the top's drop at about 2.7% from the bump grid's edge
  gaps. Sign-off read 1.49%, so the bump rule was kept unchanged (B2-8).

Release 3.0
-----------

Release 3.0 (commit 30480f2) is the four-beam block closed at a core clock of 0.666 ns
(1.50 GHz), for converters that run at 3.0 GS/s (Arborg-DBF design plan, Release 3.0: a
1.50 GHz speed grade). Release 2.1.1's STROBE is ordinary RTL, and REVISION reads 0x00000030.
Function, ports, pins, die, keep-out, bumps, spares and revision ties are release 2.1's. The
RTL changes inside one stage of the combiner. The quarter sums add the tiles by column pair,
and each beam's total is a 3:2 row and a prefix adder (RTL freeze). No port or register that
the testbench reads moves a cycle, and the testbench, the model and the four-state bench are
the locked files. The layout closes the trial's classes at their causes: ingress registers
beside their ports, an early leaf for the configuration bus, scan chain ends at their pins,
SLVT register clock gates hung by trial, a setup swap in the ECO round, and in the tile a hold
floor of +11 ps, LVT cells of ample slack back to RVT and the corners that the spares do not
reach blocked (Release 3.0 closure at 0.666 ns).

``make signoff`` from a clean clone of 30480f2 beside the working checkout gave SIGNOFF PASS
at the tile and at the top, with ``lock`` passed against the locked testbench, and every own
check with its failing case passed, the slice check among them, in 62 minutes. The same
layouts read at the specification's 0.714 ns give the 1.40 GHz grade its figures. Release
2.1.1 (ff93c83) stays signed off at 1.40 GHz alone.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1.1 at 0.714 ns
     - trial at 0.666 ns
     - release 3.0 at 0.666 ns
     - release 3.0 at 0.714 ns
     - budget
   * - tile setup (SS), hold (FF), sign-off
     - +28.0, +8.5 ps
     - +19.8, +9.8 ps
     - +23.4, +11.4 ps
     - +60.1, +11.4 ps
     - at least +10, +10
   * - top setup (SS), hold (FF), sign-off
     - +22.7, +4.6 ps
     - -23.7 ps at 28 endpoints, +3.4 ps
     - +15.0, +3.7 ps
     - +63.0, +3.7 ps
     - at least +10, +3
   * - top outputs, setup (SS) and hold (FF), sign-off's output check
     -
     - +28.4, +50.6 ps
     - +53.8, +44.3 ps
     -
     - at least +10, +3
   * - flat timing, setup and hold
     - +9.1, +5.2 ps
     - -38.1 ps, +1.2 ps at SS and -0.7 ps at FF
     - +15.0 (ports), +4.6 ps
     -
     - at least +10, +3
   * - SLVT share, tile and top
     - 6.4%, 12.7%
     - 9.0%, 13.5%
     - 8.5%, 12.0%
     -
     - at most 35%
   * - power on the steered run, tile and top
     - 20.52, 521.8 mW
     - 22.59, 560.4 mW
     - 22.91, 562.6 mW (top an estimate)
     -
     - at most 23.1, 588 mW
   * - static drop, tile and top (VDD)
     - 0.20%, 1.91%
     - 0.199%, 2.09%
     - 0.187%, 2.12% (top an estimate)
     -
     - at most 0.5%, 2.5%
   * - latency, port to port
     - 20 and 21 cycles
     - 20 and 21 cycles
     - 20 and 21 cycles
     -
     - at most 25 cycles

The 0.714 ns figures come from sign-off's slack check on the release layouts with
``CORE_PERIOD_PS=714`` (``build/signoff/rating_tile``, ``build/signoff/rating_top``), which the
functional SDCs read as the period. The 0.666 ns figures come from the recorded whole runs in
the working build at 30480f2 and the own checks on the same layouts.

The recorded whole sign-off runs gave SIGNOFF PASS at the tile (27 passed) and at the top (30
passed, ``levels`` on the tile's PASS, goals 5 of 5, ``lock`` against the locked testbench).
The release run from a clean clone gave SIGNOFF PASS at the tile (28 passed) and the top (31
passed, the record among them at both), and every own check with its failing case passed, the
slice check, the scan shift simulation through every chain and the four-state check among
them. signoff/pending holds no row. The 1.40 GHz grade's slack is read on the same layouts
(+60.1 and +63.0 ps of setup).

The four-beam design still signs off as released from the checkout that holds the derivative.
``make signoff`` from a clean clone of af7f54a beside the working checkout gave SIGNOFF PASS at
the tile (28 passed) and the top (31 passed, ``lock``, ``levels`` and ``record`` among them)
and every own check passed, in 57 minutes, on DEFs byte-identical to release 3.0's (Two-beam
derivative, first full pass at 0.666 ns).

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the recorded whole sign-off runs of release 3.0 in the working build at
commit 30480f2 (``build/signoff/dbf_tile``, ``build/signoff/dbf_top``) and from the own checks
on the same layouts, at 0.666 ns. The clean clone's release run reproduced them. Timing is at
SS with 5% derates and the specification's uncertainty, and hold is at FF. Figures that rest
on the SRAM macro's typical-only view are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - core clock, tile
     - 666 ps (the specification's 714 ps and the 1.50 GHz grade), setup and hold met
     - +23.4 ps setup, +11.4 ps hold, SIGNOFF PASS; +60.1 ps setup at 714 ps
     - ``build/signoff/dbf_tile``, ``build/signoff/rating_tile``
   * - core clock, top
     - 666 ps, setup and hold met
     - +15.0 ps setup (SS), +3.7 ps hold (FF), in function and shift, SIGNOFF PASS; +63.0 ps
       setup at 714 ps
     - ``build/signoff/dbf_top``, ``build/signoff/rating_top``
   * - flat timing, top with the twelve tile netlists
     - no negative slack, SS and FF, both modes; +10 ps setup and +3 ps hold (own margin)
     - +22.8 ps setup flat and +15.0 ps on port paths as sign-off reads them (SS); +4.6 ps
       hold flat and +8.1 ps on port paths (FF)
     - ``make check-flat-timing``
   * - throughput
     - 2 samples per beam and cycle
     - 2.000 (workload and steered runs)
     - testbench runs ``workload``, ``steered``
   * - latency, port to port
     - 25 cycles
     - 20 and 21 cycles
     - testbench runs ``workload``, ``steered``
   * - power (steered run, TT)
     - tile at most 23.1 mW, top at most 588 mW (own goals)
     - tile 22.91 mW; top 562.6 mW with its tiles and 3 mW a macro added (estimate)
     - ``build/signoff/dbf_tile``, ``build/signoff/dbf_top``
   * - placed cells, all levels
     - about 330,000
     - 53,515 at the top and 21,946 in each tile, 316,867 in all, spares apart
       (932 at the top and 480 a tile)
     - sign-off runs, ``make check-spares``
   * - spares
     - at most 2% of each level's cell area; 4 registers and 20 gates within 20 um (tile) and
       40 um (top) of every cell
     - every cell met; largest distance to a spare of each kind 12.9 um (tile) and 26.8 um
       (top); 13 places of 0.54 um at the tile's corners are blocked, which the spare grid
       does not reach
     - ``make check-spares``
   * - REVISION
     - 0x00000030 from tie cells that metal can flip
     - read by the testbench; the routed top's ties read 0x030
     - testbench run ``registers``, ``make check-spares``
   * - tile outline
     - 1:2.5 at 68% with the spares, die at most 5,650 um2
     - 47.304 x 118.26 um (5,594 um2), 68.6% of the rows
     - ``build/signoff/dbf_tile``, ``make check-routed-floorplan``
   * - top outline, channels, keep-out
     - 1.25:1, die at most 130,000 um2, channels at most 10 um, 70 x 70 um clear
     - 397.872 x 318.06 um (126,547 um2), channels 7.128 um with no cells, keep-out clear of
       cells and of M1 to M5
     - ``build/signoff/dbf_top``, ``make check-routed-floorplan``
   * - SLVT share
     - at most 35% a level
     - tile 8.5%, top 12.0%
     - ``make check-slvt``
   * - static IR drop, sign-off (steered run)
     - tile 0.5%, top 2.5%
     - tile 0.187% VDD, 0.187% VSS; top 2.12% VDD, 1.91% VSS (estimate)
     - ``build/signoff/dbf_tile``, ``build/signoff/dbf_top``
   * - static IR drop, own estimate (3 mW a macro, steered run)
     - tile 0.5%, top 2.5%, sum 3% a rail
     - tile 0.205% and 0.201%; top 0.955% and 0.759%; added 0.397% and 0.375% (estimate)
     - ``make check-ir``
   * - scan chains
     - core chains within 10%
     - tile 881 to 882 stages (0.1%); top 3,529 to 3,532 (0.1%), chain 15 of 88
     - ``make check-scan-shift``, ``make check-routed-floorplan``
   * - unknown control outputs after each reset
     - none
     - none in 5 reset cases
     - ``make check-reset-x``
   * - clock tree, top registers
     - clock slew at TT at most 60 ps (sign-off)
     - skew 53.1 ps at SS among 10,672 registers (38.4 ps at release 2.1.1), the
       configuration bus's early leaf 42 ps ahead of their mean; 40.4 ps of slew at TT; 1,848
       hold cells
     - ``make check-clock-report``, ``build/signoff/dbf_top``
   * - slice plan
     - every listed register within 2 um of its site
     - 3,304 registers, largest distance 0.000 um
     - ``make tile-slices``
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - top 30 of 30 and 20 of 20; tile 29 of 30 and 19 of 20, with the extra tile bench; the
       tile's two survivors proved equal by the product gate proof (one with a start-up reset
       of two edges)
     - sign-off mutant runs, ``make check-product-gate-survivors``

Weaknesses of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's hold at FF is +3.7 ps against the +3 ps budget, on a delay-line macro's read
  address, which rests on the macro's typical-only view.
- The top's register skew is 53.1 ps by the clock report (38.4 ps at release 2.1.1). The
  gated-branch step was its cause in the trial and was fixed, but the delay-shadow gates of
  column 4 and the trunk balance's tolerance of 1.25 pad buffers still spread it. Sign-off's
  register skew of 79.9 ps also counts the configuration bus's early leaf, 42 ps ahead on
  purpose.
- The capture registers were not held within 30 um of their tile pins as the plan first had
  it. The attempt took the top to -102.2 ps after the tree, and in the release 1,123 of 1,584
  stand farther. The gather keeps +110.1 ps.
- The scan chains' last stages moved with their first stages, against the design review's fix
  for R3-6, since a re-stitch of first stages alone left the global route 13.4 ps short on the
  shadow gates' enables. ``scan_out`` is unspecified in function mode, and the scan shift
  simulation and the four-state check pass.
- The top's layout swings by 20 ps or more at the global route on small changes elsewhere
  (runs 8 to 11 of the closure), so a change to either level is to be judged again at the
  global route.
- The class reading is the timer's. It reads outputs 22 to 44 ps under sign-off's output check
  and put the trial's ingress and scan inputs above zero where sign-off read them at -9.7 and
  -6.8 ps. The closure record corrects the trial's figures.
- The combiner's new adder was measured only with the new grouping, and a synthesis of the
  combiner alone showed no gain of the adder by itself.

Release 2.1.1
-------------

Release 2.1.1 adds STROBE, a sticky flag in CTRL bit 2 that every sampled symbol strobe sets
and a write of 1 clears (Arborg-DBF interface, Strobe status), and REVISION reads 0x00000121
(MAJOR 2, MINOR 1, METAL 1). It is built as a change of metal and via alone on release 2.1's
routed top (Arborg-DBF design plan, Release 2.1.1: a strobe flag in metal). The RTL and
testbench change is a patch in eco/ that make applies to a copy of release 2.1's sources, and
``make eco-final`` enters the gate list into release 2.1's final database, at commit ff93c83.
The tile is release 2.1's. The record is Release 2.1.1: STROBE in metal on release 2.1's top.
The patch, ``make eco-final`` and ``make check-layers`` stay in that commit.

- Function added: the flag register and its set, clear, reset and read logic, twelve gates,
  and REVISION bit 8 moved to the TIEHI beside its TIELO.
- Spares used: 13 of the top's 874 (one SDFHx1, four NOR2x1, three NAND2x1, two INVx1, one
  AOI21x1, two AO22x1) in clusters 19, 21 and 23 at the control unit, and
  ``spare_revision_8``. That leaves 861. The flag is clocked from the ungated leaf
  ``clknet_leaf_2_clk_column_5`` and is a stage of scan chain 11 (3,531 stages).
- Layers changed, by ``make check-layers`` on the two GDS files: V1, M2, V2, M3, V3 and M4.
  Every base layer, M1 and everything above M4 is release 2.1's, and no cell is added, moved
  or resized. These are the masks that release 2.1.1 changes (Arborg-DBF integration notes,
  Spare cells and metal-only changes).
- Nets rerouted: the 31 that the patch touches, and no other.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - release 2.1
     - release 2.1.1
     - target
   * - setup, SS, sign-off
     - +22.7 ps
     - +22.7 ps
     - at least +10
   * - hold, FF, sign-off
     - +4.6 ps
     - +4.6 ps
     - at least +3
   * - flat timing with the twelve tiles, setup and hold
     - +12.3, +6.3 ps (recorded); +9.0, +5.2 ps with the parasitics extracted from its DEF
     - +9.1, +5.2 ps (parasitics extracted from its DEF)
     - at least +10 and +3
   * - new paths, worst setup (SS) and hold (FF), flow's timing
     - none
     - +86.0 ps, +28.5 ps
     - met
   * - power, steered run, TT (estimate)
     - 521.8 mW
     - 521.8 mW
     - at most 534
   * - static drop, steered run (estimate)
     - 1.91% VDD, 1.81% VSS
     - 1.91% VDD, 1.81% VSS
     - 2.5%
   * - register clock skew, SS (sign-off, clock report)
     - 34.0 ps, 35.4 ps
     - 34.0 ps, 38.4 ps
     - 
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 26 of 30, 14 of 20

The flat setup of +9.1 ps misses the +10 ps target by 0.9 ps and stayed open in
signoff/pending at that release. The fix does not cause it. Release 2.1's own top, read from
its DEF and extracted the same way, gives +9.0 ps on the same path (an output to
``scan_out[6]``), and its recorded +12.3 ps came from parasitics extracted on the flow's
database before the DEF was written. Sign-off reads the DEF at both releases and gives the
same +22.7 ps.

Release 2.1.1 (ff93c83) is signed off at 1.40 GHz. The release run from a clean clone gave
SIGNOFF PASS at the tile (28 passed) and at release 2.1.1's top (32 passed, with ``lock``,
``[frozen]`` against release 2.1's top, ``equiv`` and ``rtl`` against the patched RTL, goals 9
of 9 and record 19 of 19), and every own check with its failing case passed, the layer
comparison among them.

Weaknesses found at release 2.1.1:

- The review of its plan ran while a first draft of the gate list and patch script was
  written. Its eight findings were applied before the release's layout. Hand-made mutants of
  the flag logic by the bench's author left one survivor, a clear that ignores
  ``access_write``, which shows only on a read with ``pstrb`` set. APB4 forbids that and the
  bench drives none, and sign-off's own mutants of the patched RTL caught 30 of 30.
- eqcheck's one-way proof with free registers passed a first netlist that sign-off's
  register-by-register ``equiv`` failed in an unreachable state, so the project's own proof is
  the weaker of the two. The spare check takes the revision move from the used list and does
  not prove that the net it finds on the spare tie is bit 8's former net.
- The flag's clock pin has the largest clock slew of the top, 38.2 ps at TT against 60 ps,
  since the rerouted leaf doubled its wire (42.9 to 83 um). Three ps of the register skew's
  rise (35.4 to 38.4 ps) come with the same parasitics path as the flat figure.
- The fix took both AO22x1 of the control unit's clusters and one of its spare registers, so a
  later fix there reaches 49.7 um for a free AO22x1 and finds 3 spare registers within 40 um of
  1,380 cells.

Release 2.1
-----------

Release 2.1 has the function, ports, clock, top outline, pins, keep-out and bumps of release
2.0 (Arborg-DBF design plan, Release 2.1: spares and a metal revision):

- REVISION at 0x018 reads 0x00000021 (MAJOR 2, MINOR 1, METAL 0). Each of its 12 bits is a
  kit tie cell behind ``dbf_revision``, with a tie of the other level in the next site, so a
  change of metal and via flips it (Arborg-DBF interface, Revision).
- Spare clusters, each 2 SDFHx1 and 17 gates with inputs tied low, dont_touch and locked: 24 in
  the tile (456 spares), 46 at the top (874 spares), and the 12 revision spare ties.
  ``make check-spares`` reads both routed databases against the lists of the placement stage.
- Sign-off's power and drop come from the steered run, in which four beams point at four
  directions with every a, a2 and a4 non-zero, over a marked window of 1,000 cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - target
   * - tile power, steered run (workload run)
     - 20.655 mW (11.57)
     - 20.52 mW (11.48)
     - at most 21.07
   * - top power, steered run (workload run), estimate
     - 523.67 mW (406.6)
     - 521.8 mW (405.4)
     - at most 534
   * - static drop, tile, steered run
     - 0.20%
     - 0.20% VDD, 0.18% VSS
     - 0.5%
   * - static drop, top, steered run (workload run), estimate
     - 1.80% VDD, 2.61% VSS (1.77%, 1.47%)
     - 1.91% VDD, 1.81% VSS
     - 2.5%
   * - tile setup (SS), hold (FF)
     - +21.6 ps, +11.6 ps
     - +28.0 ps, +8.5 ps
     - at least +10, +3
   * - top setup (SS), hold (FF)
     - +28.9 ps, +5.2 ps
     - +22.7 ps, +4.6 ps
     - at least +10, +3
   * - flat timing, setup and hold
     - +14.9 ps, +4.3 ps
     - +12.3 ps, +6.3 ps
     - at least +10, +3
   * - top register skew (SS)
     - 55.2 ps
     - 35.4 ps
     -
   * - placed cells, tile (spares and tie-offs apart)
     - 21,628
     - 21,528 and 480
     -
   * - placed cells, top (spares, tie-offs and revision spares apart)
     - 52,468
     - 51,883 and 932
     -
   * - cell area, tile and top
     - 3,517 and 7,710 um2
     - 3,569 (54.2 of spares) and 7,768 um2 (104 of spares)
     - spares at most 2%
   * - tile outline
     - 46.872 x 117.18 um (5,492 um2)
     - 47.088 x 117.72 um (5,543 um2)
     - 68%, die at most 5,650 um2
   * - top die, channels
     - 397.872 x 318.06 um, 7.992 um
     - 397.872 x 318.06 um, 7.344 um
     - kept, at most 10 um
   * - largest distance from a cell to a spare of each kind
     -
     - tile 12.7 um, top 27.2 um
     - 4 registers and 20 gates within 20 um (tile) and 40 um (top)

Power and drop of release 2.0 on the steered run, measured on its own layouts before any
layout of release 2.1, are in the record Power of release 2.0 on the steered run. The goals
are 2% above them. Release 2.1's workload figures come from ``--only power`` runs of sign-off on the
recorded layouts with the workload run as ``[power] workload``, from copies of the
configurations in the build folder (the top with each tile at the tile's 11.48 mW).

The layout changes that the top needed (the spine's height, the spare placement in the
spine, the global-route gate, denser M6 over the tiles for the VSS drop, and the clock tree's
macro gates, which brought the register skew back down) are in the record Top layout of
release 2.1.

Release 2.1 (342a9f6) is signed off. The release run from a clean clone gave SIGNOFF PASS at
the tile and the top with ``lock`` passed at both, the power goals met on the steered run (tile
20.52 mW against 21.07, top 521.8 mW against 534), the drop within the locked limits, and every
own check with its failing case passed, the spare check among them.

Weaknesses found at release 2.1:

- Release 2.0's power on the steered run was measured on its own layouts with the bench of
  release 2.1 (commit 07a96e1), after the REVISION RTL had been written and before any layout
  of release 2.1. The review of the release 2.1 plan ran while the RTL and a first layout with
  spares were being written. Its findings were applied before the release's layouts.
- The top's clock skew among its registers rose from 38.5 to 55.2 ps at SS in release 2.0, and
  is 35.4 ps in release 2.1 (Top layout of release 2.1).

Release 2.0
-----------

Release 2.0 has the function, ports, registers, clock, top outline and targets of release 1.1,
and spends less power. The CLIP register of release 1.1 is part of the RTL, testbench and design
description, and the ECO of release 1.1 left the tree (its commit keeps it). Both levels are
laid out anew. Two kinds of clock gate take the power that release 1.1 spent on clock edges with
nothing to load (Arborg-DBF design plan, Release 2.0: clock gating):

- In the SRAM wrapper, a gate on each macro's write clock, open on the write cycles, and one
  on its read clock, closed in reset and during the fill.
- In the tile, a gate on the product registers of the u, v and w sections while the stage's
  coefficient is zero. A proof (``make check-product-gate``) shows the gated section equal to
  release 1.1's in every cycle.

Power is sign-off's, at TT on the locked workload, split by ``make power-breakdown``. The top's
figures rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - power (mW)
     - release 1.1
     - release 2.0
     - goal
   * - tile
     - 13.79
     - 11.57
     - at most 12.4
   * - tile: clock tree, register clock pins, register data, logic, repair and hold buffers
     - 2.44, 5.12, 2.37, 3.38, 0.47
     - 1.78, 3.41, 2.39, 3.32, 0.65
     -
   * - top
     - 480.7
     - 406.6
     - at most 430
   * - top: SRAM clock pins, SRAM drop allowance, twelve tiles
     - 180.8, 72.0, 165.5
     - 132.5, 72.0, 138.9
     -
   * - top: clock tree, register clock pins, register data, logic, repair and hold buffers,
       leakage
     - 9.9, 16.2, 8.0, 9.5, 14.6, 3.2
     - 9.8, 16.6, 9.5, 9.7, 13.4, 3.2
     -
   * - top by unit: delay lines with macros, combiner, ingress, control, top glue
     - 277.3, 10.9, 2.0, 0.5, 24.6
     - 229.1, 12.8, 2.1, 0.5, 23.2
     -

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
     - target
   * - tile setup (SS), hold (FF)
     - +27.3 ps, +10.6 ps
     - +21.6 ps, +11.6 ps
     - at least +10, +3
   * - top setup (SS), hold (FF)
     - +15.4 ps, +3.2 ps
     - +28.9 ps, +5.2 ps
     - at least +10, +3
   * - flat timing, setup and hold
     - +10.2 ps, +5.6 ps
     - +14.9 ps, +4.3 ps
     - at least +10, +3
   * - static drop, tile and top
     - 0.23%; 2.14% VDD, 1.74% VSS
     - 0.20%; 1.77% VDD, 1.47% VSS
     - 0.5%, 2.5%
   * - placed cells, tile and top
     - 21,261 and 53,513
     - 21,628 and 52,468
     -
   * - cell area, tile and top
     - 3,477 and 7,689 um2
     - 3,517 and 7,710 um2
     -
   * - tile outline
     - 46.656 x 116.64 um
     - 46.872 x 117.18 um (5,492 um2)
     - 68%, die at most 5,650 um2
   * - top die, channels
     - 397.872 x 318.06 um, 8.208 um
     - 397.872 x 318.06 um, 7.992 um
     - kept, at most 10 um

The tile's power counts at tile 0's workload, in which three of its four beams keep a zero
coefficient all run. The product gates save nothing on a beam whose coefficients are all in use.
On the steered run of release 2.1's bench, release 2.0's own layouts draw 20.655 mW in the tile
and 523.67 mW at the top, and the top's VSS drop reads 2.61%, over its 2.5% share
(Power of release 2.0 on the steered run).

Release 2.0 (05aa127) was signed off (Release 2.0: make signoff from a clean clone). The review
of the clock gating read the plan before the RTL, and did not see the later change that took
the top's register gates out.

Release 1.1
-----------

Release 1.1 (commit 8b45336) added the CLIP status register (Arborg-DBF interface, Clip
status), built as a functional ECO on the routed top of release 1.0 with its own sign-off
configuration. ``make signoff`` from a clean clone of 8b45336 gave SIGNOFF PASS at the tile,
the release 1.0 top and the ECO top, and every own check passed, in 87 minutes (Release 1.1:
make signoff from a clean clone). That run stood outside the folder that holds the locked
files, so its ``lock`` check gave N/A at every level. ``signoff lock`` on 8b45336 passes.

Release 1.0
-----------

Release 1.0 is commit 4d7a8fb, signed off by ``make signoff`` from a clean clone in 58 minutes
(Release 1.0: make signoff from a clean clone).

Standing weaknesses
-------------------

These weaknesses were found before release 3.0 without a release of their own, and they still
stand. The figures in them are those of the releases that they name.

- The tile's power, and the twelve tiles' share of the top's, is tile 0's on the steered run,
  so the other eleven tiles count at tile 0's activity, not at that of their own coefficients.
- The steered window holds no register traffic, no strobe, no reset and no clipping, so the
  register file, the bridge, the configuration bus, the tiles' configuration ports and the
  saturation logic are idle in it, and the egress's top bits switch only with the sign.
- The SRAM saving rests on the kit's view, which charges every clock edge whatever the enables.
  A compiled memory spends little clock power while disabled.
- Gates on the top's window registers, hold registers and active delays were tried and dropped
  for timing (their branches came up to 130 ps late), so the delay lines' registers still clock
  on every cycle.
- Power recovery by smaller cells in the tile gave nothing, since the route stage's repair
  sized the cells back, and the tile's clock tree was not rebuilt for power.
- The tile's mutant run leaves two survivors in the product gate, a held zero flag that loses
  its reset (mutant 4) and an enable without the reset (mutant 113). The product gate proof
  on each (``make check-product-gate-survivors``) proves mutant 4 equal in all four forms.
  Mutant 113 differs only after a start-up reset of one edge from a state that no reset
  leaves, and is proved equal with a start-up reset of two edges. The specification's least
  reset is 20 ns, so no test was written for it, and sign-off still counts both as survivors.
  The workload and the locked testbench rarely take a u, v or w coefficient to zero with live
  data, so an extra tile bench (tb/dbf_tile_gate_tb.sv) drives every beam and stage through
  such swaps, every Booth class of code and resets in traffic. It counts in coverage and
  mutants, and not at ``--release``.
- The clip tests check the limits one code either side only at shifts 0 and 1. At full-scale
  input with plain coefficients the largest sum is 98,256, and the limit of shift 4 (524,280)
  lies beyond the 393,204 that twelve saturated tiles can give. ``make check-clip-limits``,
  added after the release, compares the RTL's limit table with saturation after the shift and
  rounding for every sum at every shift.
- The timed clip tests find the core side's execute edge by calibration at the ports (a commit
  write against a one-edge strobe, SWAP_COUNT against a strobe) and take CLIP to share it.
- Hand-made mutants of an earlier form of the clip logic left two survivors. One is a clear
  that ignores ``pwrite`` (legal APB4 reads drive ``pstrb`` low, and the bench drives no
  other), and the other a lost reset on a clip register that the final RTL no longer has.
  Sign-off's mutants on the final RTL caught 30 of 30.
- ID reads the same in all releases of one configuration. REVISION tells release 2.1 and later
  apart. Release 1.0 is told by the PSLVERR that CLIP gives there, and release 2.0 from 1.1 by
  nothing at the ports.
- Sign-off draws each macro's view power and the specification's 3 mW for drop analysis, and
  draws each macro's and tile's current at a line through its centre. The grid meets the share
  under that treatment. The own estimate takes the specification's 3 mW alone.
- The port budgets count from the register whose clock arrival is nearest the mean. The
  router's timer counts an output budget from the other edge of the reference's arrival than
  sign-off does, so outputs read 22 to 44 ps under sign-off.
- The top's trunk is balanced at SS, and at FF the far columns drift by about 20 ps.
- The top's scan stitcher levels its chains as if every tile chain held the shorter length,
  and two of the four hold one stage more. The lengths that it reports are traced from the
  tile's netlist.
- 72 registers per tile (bits 27 and 28 of each product sum, and bit 26 in the input section)
  hold equal values and read 1 in every cycle after the first out of reset. They stay, since
  the reset state needs them at 0.
- The global route of the top swings by tens of edges over capacity with small changes of the
  repair. Its gate lets 90 edges of up to three tracks through to the detailed router, which
  cleared every one of them (78 in the largest case, release 2.1).
- The spare rule counts registers and gates within the radius, not each kind, so a fix that
  needs three XOR gates finds one a cluster. Spare registers join a scan chain only if the fix
  stitches them in metal, and the spares add leakage but no clock power.
- The revision ties sit where the placer put the read logic, each with its other-level tie in
  the next site. A metal fix of a bit moves one net between two adjacent cells, as release
  2.1.1 did for bit 8.
- Flat timing on the flow's parasitics reads about 8 ps of setup under sign-off, so the top's
  repair aims 12 ps beyond zero. Its port ends count from a mean arrival that takes in the
  tiles' registers, which sign-off's top run does not.

Release procedure
-----------------

A release is made in two runs of ``make signoff``, each from a clean clone with an empty
``build/``. The clone stands beside the working checkout, where sign-off finds the locked
files, so that its ``lock`` check compares them; release 1.1's clone stood elsewhere and gave
``lock`` as not applicable.

1. ``make signoff SIGNOFF_FLAGS=--record`` writes every level's figures to runs/signoff.csv,
   since the record check cannot compare figures that the file does not hold yet. Whole
   sign-off runs with ``--record`` of the levels that changed, on the layouts that the
   working build made from the same sources, serve as well, as in releases 1.1 and 2.0,
   because the clean run of step 3 compares its own figures with them.
2. The new runs/signoff.csv is committed, with the run record and the README's figures.
3. ``make signoff`` runs again, without ``--record``, from a clean clone of that commit. Its
   record check now compares the run's figures with the committed file.

The commit of the second run names the release, and only if that run gives SIGNOFF PASS at
every level and ends with ``make signoff: every level and every own check passed``. The
commit of the first run is not a release. The runs/signoff.csv that it holds is the one from
before its run, so ``make signoff`` without ``--record`` can fail on it at a record check, as
it does on b40b6e2 at the tile. Notes committed after the second run do not move the release.
