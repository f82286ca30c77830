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
