Release 1.1: make signoff from a clean clone
============================================

Release 1.1 is commit 8b45336. It was cloned into a new folder under /var/cache with
``build/`` a link to an empty folder and an empty HOME, and ``make signoff`` ran on it as one
command, without ``--record``. It builds the tile, the release 1.0 top and the ECO top to GDS,
runs a whole sign-off run of each, then every own check and its failing case, the ECO top's
checks and the slice check among them. It started at 06:48 and ended after 87 minutes with
``make signoff: every level and every own check passed``.

The ECO top's figures in runs/signoff.csv were written before, by a whole sign-off run of
signoff/dbf_top_eco.toml with ``--record`` on the same layout in the working build (SIGNOFF
PASS, 31 passed), and committed in 8b45336. The tile's and the release 1.0 top's rows are
release 1.0's. In the clean run the record check compared every level's figures with the
file. The ECO top's DEF of the clean run is the same file as that of the recorded run.

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dbf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dbf_top: 30 passed; not applicable: lock, frozen, antenna, faults
  PASS  frozen       7 of 7 items passed, 281 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dbf_top_eco: 31 passed; not applicable: lock, antenna, faults
  own checks passed: tile-slices check-flat-timing check-flat-timing-eco check-ir check-ir-eco
    check-slvt check-routed-floorplan check-clock-report check-slvt-eco check-routed-floorplan-eco
    check-clock-report-eco check-reset-x check-reset-x-eco check-scan-shift check-scan-shift-eco
    handoff-check handoff-check-eco tile-slices-test check-flat-timing-case check-ir-case
    check-slvt-case check-routed-floorplan-case check-reset-x-case check-scan-shift-case
    handoff-check-case
  make signoff: every level and every own check passed

The clone stood outside the working folder, so its runs found no lock to compare and gave
``lock`` as not applicable. ``signoff lock`` on the same commit in the working checkout gives
``LOCK PASS``, and the ECO top's recorded run passed ``lock``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbf_tile``
     - ``dbf_top`` (1.0)
     - ``dbf_top_eco`` (1.1)
   * - setup, function, SS (ps)
     - +27.3
     - +16.1
     - +15.4
   * - hold, FF (ps)
     - +10.6
     - +3.2
     - +3.2
   * - static drop, VDD
     - 0.23%
     - 2.14%
     - 2.14%
   * - power, TT (mW, estimate)
     - 13.79
     - 480.4
     - 480.7
   * - placed cells
     - 21,261
     - 52,959
     - 53,513
   * - cells added, removed, moved; nets rerouted
     -
     -
     - 686, 132, 0; 1,679

Commits after 8b45336 add notes, the ECO picture, the clip limits check (an own check and a CI
step), and an extra bench that runs each clip test alone in coverage and mutants. They are not
part of the release run.
