Release 2.0: make signoff from a clean clone
============================================

Release 2.0 is commit 05aa127. It was cloned into a new folder beside the working checkout,
with ``build/`` a link to an empty folder under /var/cache and an empty HOME, and ``make
signoff`` ran on it as one command, without ``--record``. It builds the tile and the top to
GDS, runs a whole sign-off run of each, then every own check and its failing case. It started
at 11:29 and ended after 67 minutes with ``make signoff: every level and every own check
passed``.

The figures in runs/signoff.csv were written before, by whole sign-off runs of both levels with
``--record`` on the layouts of the working build (commit 141fa25, the same sources). In the
clean run the record check compared every level's figures with the file, and the DEFs of both
levels are the same files as those of the recorded runs. The clone stood where sign-off finds
the locked files, so ``lock`` passed at both levels.

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dbf_top: 31 passed; not applicable: frozen, antenna, faults
  own checks passed: tile-slices check-clip-limits check-flat-timing check-ir check-slvt
    check-routed-floorplan check-clock-report check-product-gate check-reset-x check-scan-shift
    handoff-check tile-slices-test check-clip-limits-case check-flat-timing-case check-ir-case
    check-slvt-case check-routed-floorplan-case check-product-gate-case check-reset-x-case
    check-scan-shift-case handoff-check-case
  make signoff: every level and every own check passed

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbf_tile``
     - ``dbf_top``
   * - setup, function, SS (ps)
     - +21.6
     - +28.9
   * - hold, FF (ps)
     - +11.6
     - +5.2
   * - power, TT (mW; the top's an estimate)
     - 11.57 (goal at most 12.4)
     - 406.6 (goal at most 430)
   * - static drop, VDD
     - 0.20%
     - 1.77%
   * - placed cells
     - 21,628
     - 52,468
   * - cell area (um2)
     - 3,517
     - 7,710
   * - die area (um2)
     - 5,492
     - 126,547
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - lines and branches covered
     - 100%, 100%
     - 99.2%, 98.7%

The tile's mutant and coverage figures count the extra tile bench, which does not count at
``--release``. With the design's own bench alone the tile reached 100% of its lines and
branches. Power before and after, by kind and unit, is in the run record Power of release 2.0.

``make ci`` (``.ci/run`` with an empty HOME) passed from a clean clone of af76859, the release
with the floorplan and integration notes on top, in 12 minutes, beside the own checks of this
run.
