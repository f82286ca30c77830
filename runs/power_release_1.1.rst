Power of release 1.1
====================

Release 1.1 (commit 8b45336) draws 480.7 mW at the top and 13.79 mW in each tile, at TT on the
testbench workload. These are the figures of the clean-clone ``make signoff`` run of the
release, in its ``build/signoff/dbf_tile`` and ``build/signoff/dbf_top_eco``. This record splits
both figures by kind and by unit, so that the clock gates of release 2.0 (Arborg-DBF design
plan, Release 2.0: clock gating) can be weighed against them. Nothing here changes how sign-off
counts power. The totals are sign-off's, and every split below adds up to them.

How sign-off counts
-------------------

Sign-off simulates the workload (``test=workload,seed=1``, 6540 cycles at 0.714 ns) on the final
netlist, annotates every pin with its toggle rate and duty, and sums each cell's internal,
switching and leakage power in OpenSTA with the TT Liberty and the extracted TT parasitics.
Glitches are not counted. From the power check of the two runs::

  dbf_tile     total      13.79 mW on the run test=workload,seed=1, mode func, corner TT
  dbf_tile     annotated  100 % (at least 95), of 85924 pins
  dbf_top_eco  total      480.7 mW on the run test=workload,seed=1, mode func, corner TT
  dbf_top_eco  annotated  100 % (at least 95), of 201686 pins
  note: activity comes from a run without cell delays, so glitch power is left out

At the top, each of the twelve tiles counts at its own run's 13.79 mW, and each of the 24 SRAM
macros gets the specification's 3 mW for drop analysis on top of the power of its Liberty view.
The tile's own run takes its activity from ``u_tile_0`` in the top's testbench, so every tile
counts at tile 0's workload.

Method
------

``scripts/power_breakdown.tcl`` repeats sign-off's power computation in OpenROAD, on one
thread, from the same inputs: the Liberty list of the run's ``power/power.tcl``,
``layout/final.odb``, ``parasitics/TT.spef``, ``power/ports.sdc`` and
``activity/activity.tcl``. It computes the power of every register and macro once with the
workload's activity, then sets every register pin other than CLK (D, SI, SE, Q, QN) and the
macros' ``rclk`` and ``wclk`` to no toggles, keeping each pin's duty, and computes them again.
Every pin carries its own annotation and nothing is propagated, so the change touches no other
cell. The duty is kept because the CLK pin's internal power of the ASAP7 scan flop depends on
the state of D, SE, SI and QN. Then:

- register clock pins are a register's internal power in the second pass, and register data
  is the rest of its internal and switching power (the Q and QN nets are charged to it)
- macro clock pins are a macro's internal power less that of the second pass

The first pass equals ``power/instances.tsv`` for every register (the largest difference is
5e-13 W), and ``scripts/power_split.py`` stops if any register differs by more than 1e-9 of its
power.

The other kinds follow from cell and instance names, as in ``scripts/power_split.py`` before:
clock buffers and ICGs are the clock tree, ``load_slew``, ``rebuffer``, ``input``, ``output``,
``max_length`` and the ECO's isolation buffers are repair buffers, and ``hold`` cells are hold
buffers. The ``remap`` cells that timing repair puts in are logic. Leakage of every cell is a
kind of its own. Synthesis flattens the logic, so each logic cell goes to the unit whose
register inputs, clock gate enables, macro inputs or output ports it reaches through logic, in
equal shares where it reaches several. Logic in front of a tile's inputs goes to the registers
that launch into it.

The breakdown is ``make power-breakdown`` (``checks/power_breakdown.mk``), outside the own
checks. It fails on a missing file, a line of a table that does not parse, and a total more than
0.5% from the run's ``power_mw``. Its case, ``make power-breakdown-case``, cuts the tile's
power table in the middle of a line and was seen to fail::

  power_split: build/checks/power_case/run/power/instances.tsv: line 39953 has 1 fields or no end

We ran, from the working checkout on the release's build folder (2.6 minutes)::

  make power-breakdown POWER_TILE_RUN=<build>/signoff/dbf_tile POWER_TOP_RUN=<build>/signoff/dbf_top_eco
  make power-breakdown-case POWER_TILE_RUN=<build>/signoff/dbf_tile

Top
---

Figures resting on the SRAM's Liberty view are estimates. The kit ships that view for the
typical corner alone. It charges 1.345 pJ on every rising and every falling edge of ``rclk`` and
of ``wclk``, with no condition on the enables, so each clock pin takes 1.345 pJ x 2.80e9 edges/s
= 3.77 mW at 1.40 GHz whether the macro reads, writes or idles. The drop allowance is the
specification's figure and no power of the design.

.. list-table::
   :header-rows: 1

   * - kind
     - mW
     - % of the top
   * - SRAM clock pins (estimate)
     - 180.83
     - 37.6
   * - SRAM, rest of internal and switching (estimate)
     - 1.00
     - 0.2
   * - SRAM drop allowance, 24 x 3 mW
     - 72.00
     - 15.0
   * - tiles, 12 x 13.79 mW
     - 165.48
     - 34.4
   * - clock tree (buffers and ICGs)
     - 9.91
     - 2.1
   * - register clock pins
     - 16.17
     - 3.4
   * - register data
     - 8.03
     - 1.7
   * - logic
     - 9.48
     - 2.0
   * - repair buffers
     - 13.88
     - 2.9
   * - hold buffers
     - 0.76
     - 0.2
   * - leakage (3.09 of it in the SRAMs, estimate)
     - 3.15
     - 0.7
   * - top
     - 480.68
     - 100.0

.. list-table::
   :header-rows: 1

   * - unit
     - register clock pins
     - register data
     - logic
     - other
     - mW
     - % of the top
   * - delay lines (``gen_delay_line[*]``), with the 24 SRAMs
     - 10.79
     - 4.47
     - 5.07
     - 256.93 (SRAMs)
     - 277.26
     - 57.7
   * - combiner (``u_combiner``)
     - 3.99
     - 2.83
     - 4.09
     - 0.02
     - 10.93
     - 2.3
   * - ingress (``u_ingress``)
     - 0.93
     - 0.73
     - 0.32
     -
     - 1.98
     - 0.4
   * - control (``u_control``)
     - 0.46
     - 0.00
     - 0.01
     -
     - 0.47
     - 0.1
   * - top glue: clock tree, repair and hold buffers
     -
     -
     -
     - 24.57
     - 24.57
     - 5.1
   * - tiles
     -
     -
     -
     - 165.48
     - 165.48
     - 34.4

The top's own cells take 58.3 mW. In them, clock pins of registers take more than their data,
and the repair buffers take more than the clock tree, 10.18 mW of their 13.88 mW being the
switching of the nets that they drive. Every macro's read and write clocks toggle on every
cycle (2.80e9 edges/s), ``wen_in`` is high 49.5% of the time, as the delay line writes every
other cycle, and ``ren_in`` is high 98.9% of the time, since the ports read on every cycle after
the fill. Of the top's 10,776 registers, 2,030 toggle their output in under 1% of the cycles,
with 2.63 mW on their clock pins, ``delay_active`` (384, 0.63 mW) the largest group.

Tile
----

.. list-table::
   :header-rows: 1

   * - kind
     - mW
     - % of the tile
   * - clock tree (buffers and ICGs)
     - 2.437
     - 17.7
   * - register clock pins
     - 5.116
     - 37.1
   * - register data
     - 2.367
     - 17.2
   * - logic
     - 3.376
     - 24.5
   * - repair buffers
     - 0.465
     - 3.4
   * - hold buffers
     - 0.002
     - 0.0
   * - leakage
     - 0.027
     - 0.2
   * - tile
     - 13.790
     - 100.0

.. list-table::
   :header-rows: 1

   * - unit
     - register clock pins
     - register data
     - logic
     - mW
     - % of the tile
   * - all-pass of beam 0
     - 1.282
     - 0.535
     - 0.679
     - 2.499
     - 18.1
   * - all-pass of beam 1
     - 1.282
     - 0.541
     - 0.677
     - 2.504
     - 18.2
   * - all-pass of beam 2
     - 1.282
     - 0.534
     - 0.671
     - 2.491
     - 18.1
   * - all-pass of beam 3
     - 1.251
     - 0.757
     - 1.348
     - 3.359
     - 24.4
   * - configuration registers
     - 0.019
     -
     -
     - 0.020
     - 0.1
   * - clock tree
     -
     -
     -
     - 2.438
     - 17.7
   * - repair and hold buffers
     -
     -
     -
     - 0.477
     - 3.5

The totals hold each unit's leakage. The last 0.001 mW is six inverters that feed only scan
inputs. The all-pass sections, over the four beams, in mW (registers with their leakage, and logic by
the registers that it feeds):

.. list-table::
   :header-rows: 1

   * - section
     - product registers
     - product logic
     - sum registers
     - sum logic
     - other registers and logic
     - mW
   * - input (``x_*``)
     -
     -
     -
     -
     - 0.550
     - 0.550
   * - section u
     - 0.695
     - 0.208
     - 0.764
     - 0.492
     -
     - 2.159
   * - section v, with ``u_last``
     - 0.726
     - 0.305
     - 0.808
     - 0.522
     - 0.230
     - 2.591
   * - section w, with ``v_last_*``
     - 0.720
     - 0.139
     - 0.868
     - 0.465
     - 0.523
     - 2.714
   * - recursion
     - 0.708
     - 0.209
     - 0.508
     - 0.444
     -
     - 1.869
   * - output (``out_*``)
     -
     -
     -
     -
     - 0.844
     - 0.844
   * - valid and swap flags
     -
     -
     -
     -
     - 0.122
     - 0.122
   * - stage coefficients (``booth``)
     -
     -
     -
     -
     - 0.007
     - 0.007

Product registers are ``product_sum``, ``product_carry`` and ``product_carry_low``, and sum
registers are ``addend``, ``result`` and ``y``. The clock pins take 5.116 mW of the registers'
7.485 mW, and the mean scan flop takes 1.46 uW on its clock pin alone.

Tile 0's workload
~~~~~~~~~~~~~~~~~

Tile 0 gets one coefficient set in the workload, on beam 3. Its shadow registers load a = -300
(a^2 = 176, a^4 = 60) at 43% to 46% of the run, and the stage coefficients of beam 3 take it at
53%. Beams 0 to 2 keep a zero coefficient for the whole run. At the top, the configuration bus
gives six ``cfg_valid`` cycles to tiles 0, 1 and 2, twelve to tiles 5, 6, 8, 10 and 11, and none
to tiles 3, 4, 7 and 9. Each register write is a read and a write cycle, so subarrays 0, 1 and 2
get one coefficient set, 5, 6, 8, 10 and 11 get two, and 3, 4, 7 and 9 none. Their values are
not visible at the top.

Of the tile's 3,514 registers, 1,828 toggle their output in under 1% of the cycles, and 1,414
of them never do. The first pass had counted about 1,790 product registers that never toggle.
In fact 1,276 product registers are idle and 974 of them never toggle:

.. list-table::
   :header-rows: 1

   * - idle registers
     - count
     - never toggle
     - clock pins, mW
   * - product registers of sections u, v and w, beams 0 to 2 (all of them)
     - 888
     - 690
     - 1.505
   * - product registers of the recursion, beams 0 to 2 (all of them)
     - 300
     - 234
     - 0.509
   * - product registers of beam 3 (constant bits)
     - 88
     - 50
     - 0.149
   * - bits 0 and 1 of the sum, input and output words, beams 0 to 2
     - 102
     - 102
     - 0.173
   * - valid and swap flags
     - 80
     - 0
     - 0.135
   * - ``cfg_rdata``
     - 10
     - 10
     - 0.017
   * - shadow codes and stage coefficients, already on gated clocks
     - 360
     - 328
     - 0.007
   * - all
     - 1,828
     - 1,414
     - 2.495

Beam 3's all-pass takes 0.86 mW more than a beam at zero, over the 47% of the run in which its
coefficient is in use. A tile with every coefficient non-zero for the whole run would then take
roughly 13.79 + (3 + 0.53) x 0.861 / 0.469 = 20.3 mW, and twelve such tiles would add 78 mW
to the top. This is an extrapolation from one beam and one coefficient, not a run.

Planned changes
---------------

Estimates of what each change would save on this workload, from the figures above:

- SRAM clock gates (estimate, SRAM view). Stopping ``wclk`` on the cycles without a write
  saves 24 x 3.767 mW x (1 - 0.495) = 45.7 mW, and stopping ``rclk`` while ``ren_in`` is low
  saves 24 x 3.767 mW x (1 - 0.989) = 1.0 mW, together 46.7 mW or 9.7% of the top. The 48 gates
  take the place of the 24 macro clock buffers (0.90 mW together), and a gate that stays closed
  takes about 0.5 uW (the 13 at the top), so we count them as free. The saving rests on the view
  charging every clock edge alike, and a real macro would charge most of it to its accesses.
- Product gates in the tile, on sections u, v and w while the stage's coefficient is zero. Beams
  0 to 2 save their product registers' 1.505 mW for the whole run, and beam 3 saves 0.480 mW x
  0.53 = 0.255 mW, together 1.76 mW. The 12 gates (0.76 uW each, the tile's mean) and 12 flags
  (1.46 uW each) cost 0.03 mW, and the zero detects are not counted, so the net is 1.73 mW, 12.6%
  of the tile and 20.8 mW at the top, where every tile counts as tile 0. With every coefficient
  non-zero the gates save nothing. Gating all 1,828 idle registers would save at most 2.50 mW a
  tile, but the plan keeps the recursion's product registers (0.57 mW) on the free clock.
- Clock tree and repair buffers. A leaner tree or fewer repair buffers saves at most the cells'
  internal power and leakage, since the switching of the wires and the pins that they drive
  stays. That is 0.90 mW of clock tree and 0.12 mW of repair buffers in a tile (12.2 mW for
  twelve), and 3.53 mW of clock tree and 3.73 mW of repair buffers at the top, 19.5 mW in all.
  These are ceilings and no layout was made to reach them. The gates above also stop the tree
  below them, which is not counted in either estimate.

What was not checked
--------------------

- The split repeats sign-off's computation but is not sign-off. Only the registers' and the
  macros' powers were computed again, and the other kinds are read from ``power/instances.tsv``.
- The equal shares of shared logic (the reset and configuration decode reach most registers)
  move a few uW between the units and change no kind.
- Every tile counts at tile 0's workload, in which three of its four beams stay at zero, so the
  top's 165.5 mW for the tiles is likely low.
- The SRAM's clock power, its leakage and the drop allowance rest on its typical view and the
  specification's assumption, not on a characterised macro.
