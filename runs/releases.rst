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
       (runs/release_2.1.1_eco.rst); the flat setup margin stays open in signoff/pending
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

The ECO of release 1.1 (the patches in eco/, the ECO stage and planner in flow/dbf_top_eco/
and scripts/, and signoff/dbf_top_eco.toml with its make and CI targets) stays in release
1.1's commit 8b45336. The commit that applied the patches to rtl/, tb/ and designs/ took the
ECO out of the tree, so that HEAD builds one design. Release 2.1.1's eco/ and
flow/dbf_top_eco/ are its own, written afresh for a metal-only change. They stay in release
2.1.1's commit ff93c83 in the same way: commit 7c11a94 applied its patches to rtl/, tb/ and
designs/ for release 3.0 and took the metal fix, its configuration, make and CI targets and the
layer comparison out of the tree.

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
