Top: whole sign-off runs two to five
====================================

Each run is ``signoff run signoff/dbf_top.toml -j 6`` on a layout of
runs/dbf_top_route_2.rst. Runs two to four were stopped in the deck, about 40 minutes in,
once their other checks had shown the next fix, so that one whole run went at a time.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - failed
     - what it showed
   * - ``dbf_top.full2``
     - run 11
     - electrical, slack, ir
     - 75 enable pins at 0.344 ns (the limit is 0.32); hold -3.8 ps at FF at 5 macro inputs
       (``u_ingress.spine_data[28]`` to ``gen_delay_line[1]...wdata_in[28]``); IR 5.53% VDD and
       3.64% VSS. Crossings, equivalence, rtl and LVS now passed.
   * - ``dbf_top.full3``
     - run 12 (hold ECO, enable tree kept from repair)
     - electrical, ir
     - hold and setup met at every corner; 2 enable pins at 0.544 ns on flops 200 um from
       their leaf
   * - ``dbf_top.full4``
     - run 16 (far enable loads moved to the nearest leaf)
     - electrical, ir
     - 87 enable pins at 0.346 ns on a leaf that had taken 86 loads; slack, LVS, routing and
       mutants passed
   * - ``dbf_top.full5``
     - run 19 (leaves capped at 36 loads, new leaves for far loads)
     - none; open: ir, record
     - SIGNOFF OPEN, 29 checks passed, the deck (DRC) among them; setup +37.0 ps at SS, hold +1.1 ps at FF; power 489.4 mW; IR 5.54% VDD and 3.64% VSS, listed in signoff/pending

Excerpts
--------

``dbf_top.full5``::

  OPEN  ir           0 of 2 items passed, 1023 s
          fail drop/VDD: 5.5437 % (at most 2), 38.8 mV at
          gen_delay_line[0].u_delay_line.gen_port[0].u_sram.u_macro (8.5, 177.312)
  PASS  mutants      2 of 2 items passed, 2337 s
  figures: ... cell_area_um2=7560.5 ... power_mw=489.38 period_ns=0.714 setup_slack_ns=0.037034
    hold_slack_ns=0.001134 timed_endpoints=49508
  SIGNOFF OPEN dbf_top (not signed off): 29 passed; open: ir, record; not applicable: frozen,
    antenna, faults

``dbf_top.full2``::

  fail slew/func/SS: 75 pins over; worst gen_delay_line[5].u_delay_line.gen_port[1].u_window.
    data_offset[1]$_SDFF_PP0_/SE 0.344 ns (at most 0.32)
  fail hold/func/FF: -0.003778 ns (at least 0), u_ingress.spine_data[28]$_DFF_P_/QN to
    gen_delay_line[1].u_delay_line.gen_port[0].u_sram.u_macro/wdata_in[28]; 5 of 24537
    endpoints miss, by 0.007842 ns in all

``dbf_top.full3``::

  fail slew/func/SS: 2 pins over; worst gen_delay_line[7].u_delay_line.gen_port[1].u_window.
    even_pair_data[3]$_SDFF_PP0_/SE 0.5436 ns (at most 0.32)
  PASS  slack        48 of 48 items passed

``dbf_top.full4``::

  fail slew/func/SS: 87 pins over; worst u_ingress.edge_data[85]$_DFF_P_/SE 0.3463 ns
    (at most 0.32)
  fail drop/VDD: 5.5437 % (at most 2), 38.8 mV at
    gen_delay_line[0].u_delay_line.gen_port[0].u_sram.u_macro (8.5, 177.312)
  fail drop/VSS: 3.6441 % (at most 2), 25.5 mV at
    gen_delay_line[11].u_delay_line.gen_port[0].u_sram.u_macro (287.14, 145.128)

IR drop
-------

In ``dbf_top.full2`` the drop at the westmost macro's terminal was 38.7 mV, where the cells
next to it (x = 14 um) read 22 mV and cells at the first VDD bump column (x = 36 to 42 um)
8 to 14 mV. About 16 mV of it lies between the macro's terminal and the grid around it: the
macro's 3 mW enters at one point of its 0.096 um M4 rails. The cells alone read about 3.1% at
worst, still over the top's 2% share. Nine source points a strap under each pad in place of
three changed the figure by 0.02 points, so the drop is in the grid, not at the bumps. Two
grids with more metal (runs 13 and 14) broke the routing and were dropped; the miss stays in
signoff/pending.
