RTL freeze
==========

The RTL is frozen at commit 40a5466: ``rtl/`` and ``models/`` are as that commit left them,
apart from the change listed below. Freeze follows the first full pass, in which both levels
went through a whole sign-off run on the outlines of that time (``build/signoff/dbf_tile.full3``,
``build/signoff/dbf_top.full1`` to ``full3``) and every script of our own ran from make. No
report, review or failing test of that pass asked for an RTL change: the misses were in the
constraints, the sign-off configuration, the clock tree, the power grid and the GDS merge.

From here an RTL change needs a reason from a report, a review or a failing test, and its run
record names it.

Changes past freeze
-------------------

- The tile's product registers hold only the bits that reach a result
  (runs/dbf_tile_constant_registers.rst). The reason is the requirement that every cell serves
  the function. Each tile held 208 registers whose data input was tied low, 2,496 over the
  twelve tiles, and they set the minimum period of the tile's slow view (716.7 ps against
  714) until the views held their outputs by case analysis. The change also leaves out 80
  product sum bits a tile that could then no longer reach a result, and keeps every output
  of the tile as it was. The tile has 3,514 registers in place of 3,802.
- The combiner's quarter sums add the tiles by column pair (0, 1, 6, 7; 2, 3, 8, 9; 4, 5, 10,
  11), and each beam's total is one 3:2 row followed by a Kogge-Stone prefix adder of its own
  (``rtl/dbf_prefix_adder.sv``). The reason is the routed top of the trial at 0.666 ns
  (Speed grade trial at 0.666 ns, in runs/). Its total sums missed setup by 20.1 ps at
  15 endpoints, after 107 ps of buffers from the quarter sums and 429 ps of adder, which
  synthesis had built as two 3:2 levels and a carry network of AO and OA gates. The gather
  from tile 6 missed by 4.2 ps, because the second quarter sum joined tiles 4 to 7, the east
  end of the north row with the west end of the south row. The quarter sum registers now hold
  other partial sums, but the total is an exact integer sum, so ``total_sum`` and every output
  keep their values. No register moves a cycle, and the testbench and the model are unchanged.

Carried past freeze
-------------------

- Two mutants survive because no port shows them (survivor 91, a reset of an SRAM read enable
  whose extra read no output uses, and the tile's survivor 98, its swap flags in a tile reset
  shorter than any that the top gives). Both are listed in the README.

Two-beam derivative
-------------------

The derivative's RTL is frozen at commit 7607ab7, which added the configuration: with
``DBF_TWO_BEAMS`` defined the package sets ``NUM_BEAMS`` to 2 and REVISION to 0x031, and the
tile and the top take the names ``dbf_b2_tile`` and ``dbf_b2_top``. ``rtl/`` and ``models/`` are
as that commit left them, and the four-beam netlists that they give are byte-identical to
release 3.0's. Freeze follows the derivative's first full pass (Two-beam derivative, first full
pass at 0.666 ns, in runs/), in which both levels went through scan, the clock tree, routing,
the ECO round and the GDS and had whole sign-off runs. No path, report, review or failing test
of that pass asked for an RTL change: placed timing was +20.7 ps at the tile and +38.5 ps at
the top at SS, both within 5% of the period, the routed levels met setup and hold, and the
misses of the first whole run were a sign-off listing (the unread upper bits of ``pwdata`` and
``pstrb``) and the record's missing row. The outlines joined the derivative's targets at this
point, as ``die_area_um2`` goals in its sign-off configurations.
