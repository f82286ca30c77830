Sizing the beams per tile
=========================

``NUM_BEAMS`` was set from the first full-size synthesis and placement of both levels, at
four beams, against the planned 330,000 placed cells over all levels.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells, taps aside
     - source
   * - ``dbf_tile`` (one of twelve)
     - 20,537
     - 21,870
     - runs/dbf_tile_first_layout.rst, report ``3_place.cells.txt``
   * - ``dbf_top`` without tiles and macros
     - 37,609
     - 44,533
     - runs/dbf_top_first_placement.rst
   * - all levels
     - 284,053
     - 306,973
     - twelve tiles and the top

Almost all of a tile scales with the beams (32 multiply-adds and 3,802 registers at four
beams), and the top's delay lines, window selects and combiner do too. At three beams the
tile would hold about three quarters of its cells and the top about 80%, some 235,000
placed cells in all. Four beams comes nearest the plan, about 7% under it before the clock
trees and hold repair, so ``NUM_BEAMS`` stays at 4 and the design keeps 24 macros.
