Release 2.1: make signoff from a clean clone
============================================

Release 2.1 is commit 342a9f6. It was cloned into a new folder beside the working checkout,
with ``build/`` a link to an empty folder under /var/cache and an empty HOME, and ``make
signoff`` ran on it as one command, without ``--record``. It builds the tile and the top to
GDS, runs a whole sign-off run of each, then every own check and its failing case. It started
at 15:48 and ended after 72 minutes with ``make signoff: every level and every own check
passed``.

The figures in runs/signoff.csv were written before, by whole sign-off runs of both levels
with ``--record`` on the layouts of the working build (commit 0a0be25, the same sources). In
the clean run the record check compared every level's figures with the file, and the DEFs of
both levels are the same files as those of the recorded runs. The clone stood where sign-off
finds the locked files, so ``lock`` passed at both levels.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dbf_top: 31 passed; not applicable: frozen, antenna, faults
  own checks passed: tile-slices check-clip-limits check-flat-timing check-ir check-slvt
    check-routed-floorplan check-clock-report check-product-gate check-reset-x check-scan-shift
    check-spares handoff-check tile-slices-test check-clip-limits-case check-flat-timing-case
    check-ir-case check-slvt-case check-routed-floorplan-case check-product-gate-case
    check-reset-x-case check-scan-shift-case check-spares-case handoff-check-case
  make signoff: every level and every own check passed

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbf_tile``
     - ``dbf_top``
   * - setup, function, SS (ps)
     - +28.0
     - +22.7
   * - hold, FF (ps)
     - +8.5
     - +4.6
   * - power on the steered run, TT (mW; the top's an estimate)
     - 20.52 (goal at most 21.07)
     - 521.8 (goal at most 534)
   * - static drop on the steered run, VDD and VSS
     - 0.20%, 0.18%
     - 1.91%, 1.81%
   * - placed cells (with the spares, their tie-offs and the revision spares)
     - 22,008 (21,528 and 480)
     - 52,815 (51,883 and 932)
   * - cell area (um2)
     - 3,569
     - 7,768
   * - die area (um2)
     - 5,543
     - 126,547
   * - flat timing, setup SS and hold FF (ps)
     - 
     - +12.3, +6.3
   * - register skew, SS (``make check-clock-report``)
     - 14.9 ps
     - 35.4 ps
   * - spares: clusters, spare cells, largest distance to a spare of each kind
     - 24, 456, 12.7 um
     - 46, 874 and 12 revision ties, 27.2 um
   * - REVISION ties
     - 
     - read 0x021, each with the other level in the next site

Not run in the release run: ``make check-product-gate-survivors`` and ``make
power-breakdown``, which stand outside the own checks. The first ran on the working checkout
(below), and the second on release 2.0's layouts (Power of release 2.0 on the steered run).
``make ci`` passed from a clean clone of 0a0be25 (the sources of this release without its
figures) in 12 minutes, with an empty HOME.

Surviving mutants of the tile
-----------------------------

Sign-off's mutant run of the tile leaves the same two survivors as in release 2.0, both in the
product gate of ``rtl/dbf_stage_coefficient.sv``: mutant 4, whose held zero flag loads with the
reset inverted, and mutant 113, whose gate enable loses the reset term. ``make
check-product-gate-survivors`` plants each in a copy of the coefficient stage and runs the
product gate proof (the gated section and stage against release 1.1's ungated pair, equal in
every cycle from the first edge, with the clock, reset and every input free after the
start-up reset):

.. list-table::
   :header-rows: 1

   * - mutant
     - start-up reset
     - verdict, four forms
   * - 4
     - one edge
     - proved equal in all four
   * - 113
     - one edge
     - fails all four on the result assertion at step 3
   * - 113
     - two edges
     - proved equal in all four

Mutant 113's counterexample starts from a state that no reset leaves (a zero code, the held
flag at 1 and product registers that hold neither zero nor the zero code's word) and resets
for one edge only, so the gate stays shut and the product registers are never cleared. The
specification's least core reset is 20 ns, 28 cycles, so the counterexample lies outside it,
and no test was written for it. A reset in mid-traffic of any length is inside the proof,
since reset is free after the start-up reset. The product gate proof's own failing case
(the held flag dropped from the enable) still fails with the two-edge start-up reset.
