Release 1.0: make signoff from a clean clone
============================================

Release 1.0 is commit 4d7a8fb. Each run below cloned the commit under test into a new folder
beside the working checkout, with ``build/`` a link to an empty folder under /var/cache and an
empty HOME, and ran ``make signoff`` as one command. It builds the tile and the top to GDS,
runs a whole sign-off run of each, then every own check and its failing case.

- The first run, with ``SIGNOFF_FLAGS=--record`` on commit 9a799eb, started at 22:58 and
  ended after 66 minutes: the flows took 4 minutes, the tile's sign-off run 7 and the top's
  28. Both levels gave SIGNOFF PASS, and every own check passed, but one failing case did not
  run: the scan shift's broken scan enable looked for a tie-low cell in the tile's netlist to
  tie the pin to, and the tile holds none since its constant registers went
  (``scan_shift_break: no tie-low cell``). So ``make signoff`` failed on
  ``check-scan-shift-case``.
- The case now ties the pin to a constant (commit b40b6e2). The second run, with
  ``--record`` on b40b6e2, started at 00:07 and ended after 63 minutes with
  ``make signoff: every level and every own check passed``. Its figures equal the first
  run's, and its top DEF is the same file by SHA-256. It wrote runs/signoff.csv, which commit
  2583b0f carries.
- b40b6e2 is not the release. The runs/signoff.csv that it holds predates the second run, so
  ``make signoff`` without ``--record`` on a clean clone of b40b6e2 fails at the tile on
  ``record``. The third run, without ``--record`` on commit 4d7a8fb (2583b0f and a README
  change), gave SIGNOFF PASS at both levels, with the record check comparing each level's
  figures against runs/signoff.csv, and ended after 58 minutes with
  ``make signoff: every level and every own check passed``. Its figures are the ones below.
  This run names the release (runs/releases.rst gives the procedure).

``make ci`` from a clean clone of 4d7a8fb passed in 17 minutes 37 seconds.

Sign-off
--------

::

  SIGNOFF PASS dbf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, antenna, faults, record

  PASS  slack        48 of 48 items passed, 529 s
  PASS  lvs          7 of 7 items passed, 801 s
  PASS  ir           2 of 2 items passed, 1088 s
  PASS  drc          3 of 3 items passed, 1651 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared

The excerpts are from the second run, on b40b6e2. Both levels compared the lock
(``PASS lock``). ``--record`` wrote each level's figures to runs/signoff.csv, which 2583b0f
carries unchanged from the run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dbf_tile``
     - ``dbf_top``
   * - setup, function, SS (ps)
     - +27.3
     - +16.1
   * - hold, function, FF (ps)
     - +10.6
     - +3.2
   * - power on the workload, TT (mW)
     - 13.79
     - 480.4
   * - static drop, VDD and VSS
     - 0.21% and 0.23%
     - 2.14% and 1.74%
   * - placed cells
     - 21,261
     - 52,959
   * - cell area (um2)
     - 3,476.6
     - 7,633.9
   * - die (um)
     - 46.656 x 116.64
     - 397.872 x 318.06
   * - router violations
     - 0
     - 0

Sign-off's notes say what it left out. Among them: the top's deck ran on 256 of its 1,280
windows, and 459,586 markers in 17 rules that stock blocks break too were not judged; the
LVS traced metal and vias to the cells' pins and extracted no device, and did not look inside
the tiles; the macro's timing and power rest on its typical-only view, so those figures are
estimates.

Own checks
----------

::

  own checks passed: check-flat-timing check-ir check-slvt check-routed-floorplan
    check-clock-report check-reset-x check-scan-shift handoff-check check-flat-timing-case
    check-ir-case check-slvt-case check-routed-floorplan-case check-reset-x-case
    check-scan-shift-case handoff-check-case
  make signoff: every level and every own check passed

- Flat timing: +21.1 ps setup at SS, +5.4 ps hold at FF, +345.9 ps setup in shift.
- IR estimate (3 mW a macro): tile 0.25% and 0.27%, top 0.91% and 0.76%, added 0.40% and 0.47%.
  Its bad case (only the westmost bump column) read 22.33% on VDD and failed, as it must.
- SLVT: tile 7.3% of 21,261 cells, top 9.0% of 52,959.
- Scan shift: tile chains of 878 and 879 stages; top chains 0 to 14 of 3,520 to 3,522 stages
  (spread 0.1%), chain 15 of 88; every chain shifted its random bits through unchanged.
- Reset: no unknown control output in 5 cases at each of 4 runs.
- Clock report: skew 38.5 ps at SS among the top's 10,673 registers, 1,716 hold cells.
- Routed floorplan: channels 8.208 um with no cells, keep-out clear, 24 macros as planned.

Hand-off views
--------------

``make handoff-check`` (part of the own checks) built the views from the release layout into
``build/handoff`` and checked them: for each level the GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and the SDC of each mode, with a SHA256SUMS file. The LEFs match the DEFs'
outlines and pins (279 pins on the tile, 560 on the top), the netlists were proved equal to
the RTL, and the top links against the tile's Liberty with every arc found, at each corner.

Not run or changed after the run
--------------------------------

- In the first run, the first own check redid the top's final stage, because that stage's
  key had read the tile's GDS when make started on the empty build, before the tile existed.
  The DEF came out the same and only the GDS merge's time stamps changed. Commit 60d2b7c,
  part of the release, takes the tile's GDS out of the key, and the second run built each
  stage once.
- The slice check was not part of these runs; it passed on the routed tile of the same flow
  (``make tile-slices-test``, runs/dbf_tile_constant_registers.rst). ``make signoff`` now runs
  it and its failing case among the own checks, and both passed on the release tile.
