Top: first whole sign-off run on the 1:2.5 tile
===============================================

Run ``build/signoff/dbf_top.full1``, ``signoff run signoff/dbf_top.toml -j 6``, on the layout of
commit 798ae9e (the top rebuilt on the 47.52 x 118.8 um tile, with port buffers and the clock
gates tapped early). It took 58 minutes, most of it in the deck (361 of 1,804 windows).

Verdict
-------

::

  SIGNOFF FAIL dbf_top (not signed off): 23 passed; failed: equiv, rtl, crossings, ir, drc,
  lvs, slack; open: record; not applicable: frozen, antenna, faults

The scan-port budgets in function, the tile's minimum period, the port buffers and the
parasitics name clash all passed in this run, so their rows left signoff/pending.

What failed, and why
--------------------

crossings
  ::

    fail unlisted/func: 119 crossings with no [[crossing]] entry: presetn (asynchronous) to
    u_control.u_apb_reset_sync.rst_n_out (pclk), rst_n (asynchronous) to ...

  The top's configuration named no crossing. We listed the two handshake synchronizers, the
  three resets and the held data of both directions with their schemes (commit e001e7c), and
  ``--only crossings`` then passed 8 of 8 (``build/signoff/dbf_top.crossings``).

equiv, rtl
  ::

    fail macros: 48 of 4980 macro inputs differ from the synthesised netlist:
    u_tile_9/scan_in[0], u_tile_9/scan_in[1], ...

  The stitching rewires the tiles' scan inputs, which the tiles ignore while ``scan_en`` is
  low. They are now held at 0 beside ``scan_en`` in ``[[inserted]]``. The 384 undecided
  registers of rtl went with it: ``--only equiv,rtl`` passed both
  (``build/signoff/dbf_top.equiv``).

lvs, drc
  ::

    fail gds/cells: 12 cells differ between the GDS and the database: u_tile_10 (dbf_tile) is
    not at its place in the GDS, ...

  The GDS merge gave the tile's LEF by a relative path, which the reader takes from the DEF's
  folder. It made an empty macro, so the six flipped tiles were drawn below the die. The
  merge now makes the paths absolute and stops when an instance lies outside the die (seen
  to fail once with the tile's LEF left out). Apart from this item the deck passed: its
  markers all lie in the 16 rules that stock blocks break too.

slack
  ::

    fail setup/func/SS: -0.002561 ns (at least 0), ingress_valid[1] to
    u_ingress.edge_data[30]$_DFF_P_/D; 2 of 24540 endpoints miss, by 0.003807 ns in all

  Hold repair had put four delay cells (195 ps at SS) at this D pin for the short path from
  ``ingress_data[30]``, and they also delay the valid path through the same AND gate. The flow
  timed the path at +17.0 ps. The difference is the reference register of the port budget:
  the flow's session took one with a mean arrival of 450 ps, sign-off one at 470 ps.

ir
  ::

    fail drop/VDD: 6.247 % (at most 2), 43.7 mV at gen_delay_line[0]...u_macro (8.5, 177.312)
    fail drop/VSS: 9.5609 % (at most 2), 66.9 mV at gen_delay_line[6]...u_macro (8.5, 145.128)

  Our own estimate (``make check-ir``) read 3.13% and 3.77% on the same layout. Both point at
  the westmost macros. The grid's M9 straps started with VDD at x = 39 um, so the VSS bump
  column at x = 14 um had no strap under it and fed nothing (41 of 47 VSS pads), and each
  macro's 3 mW came through M5 straps at the core's 2.16 um pitch.

Passed figures
--------------

Top power 489.7 mW on the workload's activity at TT, with each tile at its own 14.57 mW and
3 mW a macro (an estimate, since the macro has only a typical view). Setup -2.6 ps at SS and
hold +6.7 ps at FF, on 49,508 timed ends; cell area 7,731 um2 outside the tiles and macros. Coverage, mutants (survivor 91 only, listed in the README),
gate-level simulation 24 of 24, parasitics, electrical, clocks, constraints and routing passed.

What followed
-------------

- Crossings, equivalence and the GDS merge are fixed as above.
- The grid's M9 straps start with VSS under the westmost bump column, and the macros' M5
  straps stand at half the core's pitch.
- Hold: each macro now gets its own clock buffer three levels up its column tree, and hold
  repair on global routes mends only the ends that miss. Hold cells fell from about 4,200 to
  about 1,400 (``runs/dbf_top_route_2.rst``).
