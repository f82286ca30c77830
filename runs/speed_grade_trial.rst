Speed grade trial at 0.666 ns
=============================

We laid out both levels at full size with the core clock at 0.666 ns (1.50 GHz) to see what
the faster grade breaks and by how much. The RTL is release 2.1.1's with STROBE folded in and
REVISION at 0x030. Floorplan, pins, grid, clock tree, repair settings and threshold mix are
release 2.1's. Only the clock changed, and the routing gates were opened so that the trial
routes with its misses (setup up to 15% of the period short, and up to 20 tile edges one track
over). The layouts come from ``make tile-abstract top-final`` at commit bf3acc7, six threads
each. Rebuilt at the next commit, whose stage reports gained two lines, both final DEFs and the
placed top's DEF were byte for byte the same.

Each routed level was then read by sign-off with ``--only slack,electrical`` (own ``--out``,
``build/signoff/trial_tile.slack`` and ``build/signoff/trial_top.slack``). The failing
endpoints were sorted by class with ``make trial-paths``, which reads each saved stage in a
session of its own and, for the routed stage, sign-off's parasitics of the DEF. At the routed
top it gives sign-off's own figure (-23.7 ps, 28 endpoints). Flat timing (``make
check-flat-timing``) read the same parasitics.

Stages
------

Timing at SS in ps from the flow's stage reports, hold the worst over the corners that the
stage loads, at FF after the tree; hold is not read before the tree. Cell area is the flow's, at the top with the twelve tiles
and 24 macros as instances.

.. list-table::
   :header-rows: 1

   * - level, stage
     - WNS
     - TNS
     - failing
     - hold
     - overflow
     - SLVT
     - area (um2)
   * - tile, placement
     - +19.3
     - 0
     - 0
     -
     -
     - 7.9%
     - 3,575
   * - tile, clock tree
     - +12.5
     - 0
     - 0
     - +6.4
     -
     - 7.7%
     - 3,607
   * - tile, global route
     - +8.2
     - 0
     - 0
     - +10.2
     - 2 edges, 1 track
     - 9.0%
     - 3,621
   * - tile, routed
     - +13.9
     - 0
     - 0
     - +10.3
     - 0 DRC
     - 9.0%
     - 3,621
   * - tile, sign-off slack
     - +19.8
     - 0
     - 0
     - +9.8
     -
     -
     -
   * - top, placement
     - +19.0
     - 0
     - 0
     -
     -
     - 8.0%
     - 80,067
   * - top, clock tree
     - -38.2
     - -1,990.7
     - 169
     - +16.6
     -
     - 6.9%
     - 80,195
   * - top, global route
     - -47.8
     - -1,756.9
     - 140
     - +11.2
     - 77 edges, 3 tracks at most
     - 13.5%
     - 80,818
   * - top, routed
     - -27.2
     - -469.6
     - 52
     - +6.2
     - 0 DRC
     - 13.5%
     - 80,819
   * - top, sign-off slack
     - -23.7
     - -182
     - 28 of 24,616
     - +3.4
     -
     -
     -

At 0.714 ns release 2.1 gave +28.0 and +8.5 ps in the tile and +22.7 and +4.6 ps at the top
at sign-off, with SLVT at 6.4% and 12.7%. The tile lost 8.2 ps of setup and gained 1.3 ps of
hold, because repair took SLVT from 6.4% to 9.0%. The top lost 46.4 ps of setup. Placement at
the top reads +19.0 ps because its clocks are still ideal. The misses appear with the tree and
repair on global routes takes them back to the routed figure. Electrical passed at both levels
(13 of 13 items each).

Classes at the routed top
-------------------------

The routed top as sign-off extracts it, at SS. "Below +10" counts the endpoints under the
closure's margin, the failing ones included.

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - below +10
     - worst
     - TNS
   * - SRAM read into the window select
     - 0
     - 0
     - +36.5
     - 0
   * - window select to the tiles
     - 0
     - 0
     - +104.5
     - 0
   * - gather from the tiles into the combiner
     - 3
     - 4
     - -4.2
     - -8.5
   * - combiner sum, shift and saturation to egress
     - 15
     - 41
     - -20.1
     - -81.9
   * - ingress ports
     - 0
     - 3
     - +0.6
     - 0
   * - strobe port
     - 0
     - 0
     - +131.4
     - 0
   * - configuration bus
     - 7
     - 11
     - -23.7
     - -66.1
   * - scan outputs in function mode (timer's reading; sign-off +28.4 or more)
     - 3
     - 7
     - -17.1
     - -37.5
   * - scan inputs in function mode
     - 0
     - 1
     - +3.5
     - 0

The control unit's own paths (+19.2), the delay lines' read addresses (+51.9) and the rest
(+80.4) keep more than the margin. At the tree the read addresses (-14.7 ps, 5 endpoints), the
control unit (-21.9 ps, 9) and the scan inputs (-7.6 ps, 2) failed as well, and repair on
global routes closed them.

The class reading is the timer's own, as the flow and the flat check read it. Sign-off judges
output ports by its own rule, which counts an output budget from the reference's arrival on
the other edge and reads outputs 22 to 44 ps better than the timer does. Its items on the
routed top, at SS unless named:

.. list-table::
   :header-rows: 1

   * - sign-off item
     - worst
     - path
   * - setup, func
     - -23.7 ps, 28 of 24,616 endpoints
     - ``u_config_bus.cfg_addr[0]`` to ``u_tile_6/cfg_addr[0]``
   * - output setup, func
     - +28.4 ps
     - ``u_config_bus.cfg_valid[6]`` to ``scan_out[1]``
   * - hold, func, FF
     - +3.4 ps
     - ``u_ingress.spine_data[70]`` to the write data of a delay-line macro
   * - output hold, func, FF
     - +50.6 ps
     - ``beam_egress_data[22]`` of beam 1 to ``egress_data[54]``
   * - recovery and removal, FF
     - +11.4 ps
     - the core reset synchronizer to ``u_control.delay_rst_n[11]``

The 28 endpoints of the class reading are the 28 of sign-off's count. Three of them are scan
outputs, which the timer reads at -17.1 ps and sign-off's output check passes at +28.4 ps or
more, so at sign-off the misses are the configuration bus, the combiner's total sums and the
gather. The class reading at FF gives +1.1 ps on the egress ports, where sign-off's output hold
reads +50.6 ps, for the same reason.

Classes in the tile
-------------------

No tile endpoint fails. The classes nearest the margin, on sign-off's parasitics at SS:

.. list-table::
   :header-rows: 1

   * - class
     - below +40
     - worst
   * - recursion, product cycle (a4 times y into carry-save)
     - 9
     - +30.0
   * - recursion, sum cycle (w plus the product, saturated)
     - 57
     - +19.6
   * - section products
     - 4
     - +32.7
   * - section sums
     - 257
     - +18.7
   * - tile inputs
     - 2
     - +37.0
   * - tile outputs
     - 0
     - above +40

The reading's worst (+18.7 ps) is 1.1 ps under sign-off's +19.8 ps. Hold at FF is +9.9 ps by
the reading and +9.8 ps at sign-off.

Worst paths
-----------

Each from the class reading on sign-off's parasitics (``build/trial/top_signoff_slow.paths.txt``).

Configuration bus, -23.7 ps. ``u_config_bus.cfg_addr[0]`` sits in the spine at column 4
(x = 254 um) and drives tile 6 at the west end of the south row. The paths into the bus's
registers read +51.9 ps (worst from the bridge's ``access_strobe[0]``). Its clock leaf is 14 buffers
deep and arrives at 511.9 ps, while the tile's clock pin, tapped early for the tile's own
insertion, sees 238.0 ps. The address takes 227 ps through ten buffers to the pin, where the
tile's view asks 126.3 ps of setup::

      511.9 ^ u_control.u_config_bus.cfg_addr[0]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
      568.3 ^ u_control.u_config_bus.cfg_addr[0]$_DFFE_PP_/QN
      795.0 v u_tile_6/cfg_addr[0] (dbf_tile)
      904.0 ^ u_tile_6/clk (dbf_tile)
     -126.3   library setup time
      -23.7   slack (VIOLATED)

Combiner, -20.1 ps. The carry from ``quarter_sum`` bit 0 of beam 1 (x = 145 um) to
``total_sum[19]`` (x = 242 um): 157 ps of buffers from the launching register's output, then
380 ps of adder ending in a chain of MAJ gates, with the capture clock 44.5 ps ahead of the
launch (column 4's tree against column 2's)::

      497.1 ^ u_combiner.gen_beam[1].quarter_sum[0]$_DFF_P_/CLK
      716.0 ^ _64117_/Y (INVx1_ASAP7_75t_SL)        after four buffers
     1033.9 v _64192_/Y (MAJx2_ASAP7_75t_L)
     1070.9 v _64194_/Y (MAJx2_ASAP7_75t_L)
     1096.0 ^ u_combiner.gen_beam[1].total_sum[19]$_DFF_P_/D
     1118.6 ^ u_combiner.gen_beam[1].total_sum[19]$_DFF_P_/CLK
      -20.1   slack (VIOLATED)

The stages around it are tight as well: capture -4.2, quarter sums -4.4, shifted +8.6,
saturated +12.5, and the egress registers' inputs +106.0 ps, with the egress ports at +18.6 ps.

Gather, -4.2 ps. ``capture_data[855]`` takes bit 87 of tile 6 (column 0, south) but stands at
x = 245 um in column 4, beside the quarter sums of tiles 4 to 7. The first quarter sum adds
tiles 0 to 3, the second 4 to 7 and the third 8 to 11, so the second mixes the east end of the
north row with the west end of the south row and pulls the capture registers of tiles 6 and 7
about 200 um from their tiles.

Scan outputs, -17.1 ps in the timer's reading and +28.4 ps or more in sign-off's. Chain 5 ends on a window register of delay line 9 (x = 242 um, in
the spine), and ``scan_out[5]`` is on the south edge at x = 353 um. Its clock arrives at
509.5 ps and the port sees the output 233 ps later, where the 360 ps output delay, counted from
the register nearest the mean arrival, leaves 216 ps::

      509.5 ^ gen_delay_line[9].u_delay_line.gen_port[0].u_window.odd_window[38]$_SDFFE_PP0P_/CLK
      742.7 ^ scan_out[5] (out)
     -360.0  725.6   output external delay
      -17.1   slack (VIOLATED)

Chains 3 and 7 end the same way, and chain 1 ends on a configuration bus register (+1.9 ps).

Ingress, +0.6 ps. ``u_ingress.edge_data[120]`` (subarray 5) stands at x = 270 um, beside its
delay line, while its pin is on the west edge, so the 290 ps input delay is followed by 262 ps
of buffered wire. Its next stage, the spine register, has +110.8 ps.

The classes that meet, from the reading down to +150 ps (``build/trial/top_signoff_all``):

- SRAM read, +36.5 ps. The macro of delay line 8 is clocked at 493.8 ps, its read data comes
  239.8 ps later with the 10% derate, and the select and wire take 319 ps to the window
  register, which asks 14.1 ps of setup.
- Window select to the tiles, +104.5 ps. ``even_pair_data[3]`` of delay line 6 launches at
  483.5 ps and reaches ``u_tile_6/in_data[3]`` at 837.1 ps. The tile's view gives the pin a
  negative setup (-43.9 ps), since its input registers are clocked after its clock pin.
- Strobe, +131.4 ps into ``strobe_sampled`` at the south edge.
- Egress, +28.4 ps or more of output setup and +50.6 ps of output hold at FF in sign-off's
  output check. The egress registers stand at their pins (``beam_egress_data[22]`` of beam 1 is
  about 10 um from ``egress_data[54]``) and are clocked 56 ps before the reference at FF.
- Tile: the recursion's sum cycle reads +19.6 ps (``section_w_odd.result[4]`` to
  ``recursion_odd.y[13]`` of beam 3, through two full adders, a carry network and the
  saturation), its product cycle +30.0 ps, the inputs +37.0 ps, and sign-off's output check
  gives the tile's outputs +81.6 ps.

Flat timing
-----------

``make check-flat-timing`` on sign-off's parasitics of both routed levels (sessions of 2 to
12 s) failed, as the open items list:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup, flat
     - failing
     - setup, top on tile views
     - hold, flat
     - hold, views
   * - SS, func
     - -38.1
     - 52
     - -23.7
     - +1.2
     - +19.6
   * - FF, func
     - +97.3
     - 0
     - +106.8
     - -0.7
     - +4.2
   * - SS, shift
     - +357.9
     - 0
     - +357.9
     - +1.2
     - +19.6
   * - FF, shift
     - +516.7
     - 0
     - +516.7
     - -0.7
     - +4.2

The worst flat setup path is chain 1's end, from ``u_config_bus.cfg_valid[6]`` to
``scan_out[1]``, as in release 2.1.1, which sign-off's output check passes at +28.4 ps. Flat
timing reads ports with the timer's rule, and takes the mean clock arrival over the tiles'
registers and the macros as well, 22 ps earlier at SS than over the top's registers alone, so
the two add up to the 66.5 ps between -38.1 and +28.4 ps. The flat hold at SS (+1.2 ps) is
``ingress_data[232]`` into its edge register. The flat hold miss is ``ingress_data[192]`` into its edge
register at FF, 4.9 ps under the views. Across the tile boundary flat and views differ by 0.4 to
3.0 ps.

.. image:: speed_grade_trial_failing.png
   :width: 600

The picture is the placed top (``make trial-picture``) with the 28 endpoints that fail at
sign-off marked: a register endpoint at its register, a path that ends on a tile pin or a port
at its launching register. All of them lie in the spine within 60 um of column 4, where the
configuration bus, the combiner's later levels and the ends of chains 1, 3, 5 and 7 stand.

Whole sign-off runs
-------------------

After the slack runs, one whole sign-off run of each level read the same layouts at 0.666 ns,
the tile first (``build/signoff/dbf_tile``, 9 minutes) and then the top
(``build/signoff/dbf_top``, 22 minutes), with the misses above in signoff/pending and the
record of each level listed there too, since runs/signoff.csv holds the figures of 0.714 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
     - budget
   * - verdict
     - OPEN (27 passed, record open)
     - FAIL (28 passed; slack and levels open; record failed, now listed)
     -
   * - power on the steered run, TT
     - 22.59 mW
     - 560.4 mW (estimate, SRAM view)
     - 23.1, 588 mW
   * - static drop, VDD and VSS
     - 0.199%, 0.186%
     - 2.09%, 1.88% (estimate)
     - 0.5%, 2.5%
   * - register clock skew at SS
     - 10.1 ps
     - 60.6 ps (35.4 ps at release 2.1)
     -
   * - port skew at SS
     - 6.1 ps
     - 26.5 ps
     - 33.3 ps (5% of the period)
   * - mutants, all and control
     - 96.7%, 95.0%
     - 100%, 100%
     - 
   * - cell area, placed cells
     - 3,590 um2, 22,449
     - 7,835 um2, 54,840 (284,030 at all levels)
     -
   * - DRC, LVS, clocks, IR, gatesim, equiv, rtl
     - passed
     - passed
     -

The tile draws 2.7% more than release 2.1's 20.52 mW scaled by the clock (22.0 mW), the top
0.2% more than 521.8 mW scaled (559.4 mW). The top's register skew rose from 35.4 to 60.6 ps
with the repair at the new clock and was not traced. The top's record failed on period_ns,
max_delays_ns, power_mw and setup_slack_ns, the tile's on period_ns and power_mw.

Read and not read
-----------------

- Read: the flow's stage reports, sign-off's slack and electrical at both levels, the class
  reading at placement, after the tree and routed, flat timing at both corners and modes.
- Read at 0.666 ns: one whole sign-off run of each level. Not run on the trial: the own checks
  other than flat timing (scan shift, four-state, IR estimate, SLVT count, routed floorplan,
  clock report, spares, hand-off).
- The class reading after the tree gives the scan outputs -50.7 ps, where the flow's own
  report of that stage gives -38.2 ps. The difference was not traced, and the routed classes
  come from sign-off's parasitics.
