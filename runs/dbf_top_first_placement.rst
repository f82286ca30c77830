Top placement, first full-size runs
===================================

These runs took the first complete top RTL, with the twelve tiles as black boxes timed by the
tile's slow view and the 24 delay-line macros by the kit's typical view, through synthesis at
SS, the floorplan, the scan swap, chain stitching and placement with timing repair. Timing is
at SS with 5% derates early and late (10% on the macros), the locked uncertainty and port
budgets, and ideal clocks.

Synthesis
---------

.. code-block:: text

   37645 cells, 10763 of them registers, area 54663.7; the clock of 714 ps is met with
   2 ps to spare, by an estimate of the layout

The area counts the tiles and macros. Without them the top has 37,609 cells in 5,644 um2, of
which 3.5% are SLVT, 5.2% LVT and 91.3% RVT. The estimate's latest path runs from a capture
register of the combiner through its first two adder levels.

Three fixes
-----------

The first placement missed by 209.6 ps, on ``pclk`` alone. Every failing path ran from
``paddr`` to ``prdata``: the read data of the APB-side registers was a choice among them by
address with no register, and an input delay of 5 ns with an output delay of 5 ns on a 10 ns
clock leaves such a path no time at all. The control unit's RTL now registers the read data
at the setup phase (``prdata_reg``), and the ``pclk`` group has 4 ns to spare.

The second run missed by 100.4 ps, from a scan output of ``u_tile_7`` to the port ``scan_out[4]``
in function, and by 56.3 ps from ``scan_in[2]`` to ``u_tile_6``. Those chains began or ended
on a tile chain, whose pins the tile's view times against its own port budget, 300 um from
the scan pins under the strip. Every core chain now takes 8 flops of the top for its ends,
and in function the scan ports take no time outside the block, since nothing drives or reads
them there.

The pin placer had packed the 300 ingress pins into 34 um of the spine's 87 um. With a least
distance of 0.5 um between pins of one layer they spread over 77 um.

.. list-table::
   :header-rows: 1

   * - run
     - WNS clk (ps)
     - WNS pclk (ps)
     - TNS (ps)
     - chain spread
   * - first placement
     - +10.8
     - -209.6
     - -6,689
     - 2.6%
   * - read data registered
     - -100.4 (scan port)
     - +3,980.8
     - -494.0
     - 2.7%
   * - chains end on top flops
     - +23.9
     - +4,015.6
     - 0
     - 2.0%

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, spine, channels
     - 403.056 x 322.38 um, 86.94 um, 8.208 um
   * - cells placed (taps aside), by threshold
     - 44,533: L 15.4%, R 79.5%, SL 5.1%
   * - cell utilization of the rows
     - 18.3% of 37,670 um2
   * - scan chains
     - 16; chains 0 to 14 of 3,734 to 3,808 stages, chain 15 of 88 ``pclk`` flops
   * - placed setup WNS, TNS (ideal clocks)
     - +23.9 ps, 0
   * - global route after placement
     - no overflow, 7.0% of the tracks, tightest 2.2 um square at 121%, 1.1% of the die
       over 100%

The worst paths are all in the combiner: from a capture register through the first two adder
levels (six full adders deep) to a quarter sum, 627.9 ps of arrival against 651.8 ps. The
configuration bus from the control unit to the far tiles (``u_tile_0``, ``u_tile_6``) keeps
49 ps, and the macro reads into the window registers keep 178 ps.

.. code-block:: text

   Startpoint: u_combiner.capture_data[944]$_DFF_P_
   Endpoint: u_combiner.gen_beam[1].quarter_sum[88]$_DFF_P_
                                627.9   data arrival time
                         -41.2  651.8   library setup time
                                 23.9   slack (MET)

The tightest places of the global route lie in the spine between the macro pairs of columns 2
and 3, where the delay-line logic, the combiner's capture registers and the centre-line
transport meet. Most of the strip under the keep-out stays empty, since the control unit and
the egress registers take little room.

A trial clock tree on this placement (``make top-clock``) built 481 buffers for ``clk``, with
the registers 68 ps apart by the timer, and left +14.9 ps of setup and +9.3 ps of hold at SS
after 386 hold buffers.

Not run or not checked
----------------------

- The early sign-off could not run yet: the configuration names ``designs/dbf_top.json``,
  which does not exist.
- Timing at the fast corner, hold at FF, static IR drop and detailed routing were not run.
- The tile's views come from its own flow as it stood at the time of these runs.
