Release 2.1.1: STROBE in metal on release 2.1's top
===================================================

Release 2.1.1 adds the STROBE flag (CTRL bit 2) and raises REVISION to 0x00000121 by a change
of metal and via alone on release 2.1's routed top (Arborg-DBF design plan, Release 2.1.1).
``make eco-final`` applies the RTL and testbench patches in eco/ to a copy of the sources,
synthesizes the patched RTL with release 2.1's script, enters the gate list
(``flow/dbf_top_eco/gates.txt``) into release 2.1's final database, routes the touched nets
with every other net held, splices their wiring into the DEF and writes the final views. The
stages take about three minutes on six threads after release 2.1's top is built.

Patch
-----

The gate list has twelve gates, the flag register and the revision tie. The patch script took
each from the spares by query, nearest the drivers of its existing inputs, freed only the tied
inputs that it used and recorded the choice in ``build/dbf_top_eco/spares_used.tsv``. The
distance is from the spare to the farthest pin that its output drives.

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - function
     - farthest load (um)
   * - flag
     - ``spare_21_SDFHx1_1``
     - strobe_flag
     - 26.2
   * - ctrl_byte, ctrl_write, clear
     - ``spare_19_NOR2x1_0``, ``spare_19_NAND2x1_1``, ``spare_19_NOR2x1_1``
     - the clear's write term, from select_ctrl, access_strobe[0], execute & access_write and
       locked
     - 0.8, 0.3, 54.6
   * - keep
     - ``spare_23_AOI21x1_0``
     - flag & ~(term & access_wdata[2])
     - 27.1
   * - strobe
     - ``spare_23_INVx1_2``
     - strobe_sampled
     - 26.3
   * - next
     - ``spare_21_AO22x1_0``
     - the flag's D, with the core reset
     - 0.9
   * - read_term, read, read_ctrl, read_select
     - ``spare_19_NAND2x1_0``, ``spare_19_INVx1_0``, ``spare_19_NOR2x1_2``,
       ``spare_19_NAND2x1_2``
     - execute & ~access_write & select_ctrl & ~select_coef
     - 0.2, 0.3, 0.3, 27.6
   * - read_flag
     - ``spare_21_NOR2x1_2``
     - that & flag
     - 27.5
   * - read_data
     - ``spare_23_AO22x1_0``
     - access_rdata[2]'s new D, with the core reset
     - 11.1
   * - REVISION bit 8
     - ``spare_revision_8``
     - the bit's net moves from its TIELO to this TIEHI
     - 0.4

::

  flag spare_21_SDFHx1_1 at 271.97 143.24 um
  clock tap clknet_leaf_2_clk_column_5, late arrival 456.3 ps at the slow corner
    register u_control.u_core_regs.state[0]$_DFFE_PP_ arrival 451.4 ps, skew to the tap +4.9 ps
    register u_control.u_bridge_core.access_wdata[2]$_DFFE_PP_ arrival 468.6 ps, skew to the tap -12.2 ps
    register u_control.u_core_regs.strobe_sampled$_DFF_P_ arrival 467.2 ps, skew to the tap -10.9 ps
    register u_control.u_core_regs.access_rdata[2]$_DFFE_PP_ arrival 456.3 ps, skew to the tap +0.0 ps
  scan link gen_delay_line\[10\].u_delay_line.gen_port\[1\].u_window.even_previous\[7\]$_SDFFE_PP0P_
    -> flag -> gen_delay_line\[10\].u_delay_line.gen_port\[1\].u_window.odd_previous\[30\]$_SDFFE_PP0P_
    on _04420_, detour 0.1 um
  scan enable scan_en_tree_0_362_net, 18.9 um

The clock tap is the ungated leaf within 20 um of the flag whose arrival lies nearest the mean
of the twelve registers that the flag's paths start or end at (skews from -12.2 to +4.9 ps,
lines above from ``patch_record.txt``). Chain 11 grows from 3,530 to 3,531 stages and now
inverts. ``make check-scan-shift`` traced and shifted it with the flag in.

Routing
-------

31 nets are touched: the three clusters' tie nets, the 12 existing nets that gain or lose a
pin, 13 new nets, the clock leaf, the chain link and the scan-enable net. Every other net
(56,909) was made special in a scratch session from the patched DEF, so the router could not
move it, and the touched nets were routed on M2 to M4 (global route 0.4 s, detailed route 8.8
s, no violation, no open, no antenna fault). The splice put their wiring into the patched DEF
and found every other net and every line outside NETS equal to release 2.1's DEF. No net that
the patch does not touch was rerouted (sign-off's ``nets_rerouted`` is 31). The new wiring has
262 segments on M2, 403 on M3 and 232 on M4, with 234 V1, 285 V2 and 435 V3 vias.

``make check-layers`` compared release 2.1's GDS with release 2.1.1's, layer by layer:

::

  layer                GDS  only in base  only in new  verdict
  M2                  20/0           119          124  allowed
  V1                  21/0            92          102  allowed
  V2                  25/0           129          224  allowed
  M3                  30/0            56          294  allowed
  V3                  35/0            27          430  allowed
  M4                  40/0            10          203  allowed
  PASS layers: 49 layers, 6 differ, allowed: M2 M3 M4 V1 V2 V3

M1 keeps its shapes, because the router drew the same pin access. Sign-off's frozen check
holds M5 to M9 and V4 to V8 on the DEF and passed. It counts a V1 via on M1 too, so M1 was
taken off its list (a run with M1 on it failed with 27 new V1 vias) and is judged by the GDS
comparison alone.

.. image:: dbf_top_release_2.1.1_eco.png
   :width: 900

The control unit of the patched top (``make eco-image``): used spares red, the two cells whose
pins moved purple, free spares pink, the touched nets' wiring on M2 blue, M3 green and M4
orange. Clusters 19, 21 and 23 lie left to right in the middle row.

Tries
-----

- The first gate list drew select_ctrl's QN, an SDFHx1 output on the read multiplexer's worst
  paths, 56 um east to a gate in the middle cluster. Its net grew from 4.9 um to 61 um and 14
  fF, the register's clock-to-output reached 170 ps, and sign-off's slack (``--only
  slack,electrical,frozen``) fell to -1.0 ps at ``access_rdata[3]``, 88 ps worse than release
  2.1 on that path in the flow's timing. The gates that read the west registers now sit in
  the cluster beside them, and only new nets cross, driven by the spares. Sign-off's worst
  setup came back to +22.7 ps, release 2.1's.
- eqcheck proved that netlist equivalent to the patched RTL in its one-way mode with free
  registers, but sign-off's ``equiv`` and ``rtl`` compare next states register by register
  and failed at ``access_rdata[2]``: the read term lacked ~select_coef, which only an
  unreachable state with select_ctrl and select_coef both set shows. The read term now takes
  the response's whole condition, and both checks pass.
- The frozen check counts the move of REVISION bit 8 as one cell added and one removed,
  although the DEF keeps every instance and ``base_layers`` passes: with the move undone in a
  copy of the patched DEF, both figures read 0. The goals allow that one of each.
- The spare and revision ties lost dont_touch on the way through DEF. The final stage sets it
  again, and ``make check-spares`` checks it.

Timing of the new paths
-----------------------

``make eco-paths`` times every register pin on the patch's new nets, and the flag's own, on the
flow's parasitics (without sign-off's 5% derate). Worst of each, in ps:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup
     - hold
   * - SS, function
     - +86.0 (``access_rdata[2]``)
     - +71.9 (flag's scan input)
   * - FF, function
     - +368.9
     - +28.5 (flag's scan input)
   * - SS, shift
     - +9,372
     - +71.9
   * - FF, shift
     - +9,655
     - +28.5

No hold fix was needed.

Sign-off
--------

A whole sign-off run of ``signoff/dbf_top_eco.toml`` with ``--record`` on the working build
(commit ff93c83) gave SIGNOFF PASS in 31 minutes and wrote the
``dbf_top_eco`` rows of runs/signoff.csv. Its lock check has one item, since no locked limits
file carries the configuration's own name; it includes the top's locked limits.

::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  frozen       15 of 15 items passed
  PASS  slack        48 of 48 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS dbf_top_eco: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1's top
     - release 2.1.1's top
   * - setup, SS / hold, FF
     - +22.7 / +4.6 ps
     - +22.7 / +4.6 ps
   * - power, steered run, TT (estimate)
     - 521.8 mW
     - 521.8 mW
   * - drop VDD / VSS (estimate)
     - 1.91% / 1.81%
     - 1.91% / 1.81%
   * - clock skew of the registers (sign-off)
     - 34.0 ps
     - 34.0 ps
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20 (2 and 3 proved equivalent)
   * - frozen: cells added, removed, moved, resized; nets rerouted
     -
     - 1, 1, 0, 0; 31
   * - flat timing, setup / hold (own check)
     - +12.3 / +6.3 ps recorded; +9.0 / +5.2 ps from its DEF
     - +9.1 / +5.2 ps

The flat setup misses the +10 ps margin by 0.9 ps and stays open in signoff/pending: on the
same path, an output to ``scan_out[6]``, release 2.1's unpatched top gives +9.0 ps once its
database is read from the DEF and extracted as release 2.1.1's is. The own checks with their
failing cases all passed on this build; the clean release run is recorded in
runs/releases.rst.

Release run
-----------

Release 2.1.1 is commit ff93c83. It was cloned into a new folder beside the working checkout,
with ``build/`` a link to an empty folder under /var/cache and an empty HOME, and ``make
signoff`` ran on it as one command, without ``--record``. It built the tile and release 2.1's
top from committed files, applied the patch, signed off the tile and release 2.1.1's top, and
ran every own check with its failing case. It started at 19:57 and ended after 66 minutes with
``make signoff: every level and every own check passed``.

::

  SIGNOFF PASS dbf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  lock         1 of 1 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  frozen       15 of 15 items passed
  PASS  goals        9 of 9 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS dbf_top_eco: 32 passed; not applicable: antenna, faults
  PASS layers: 49 layers, 6 differ, allowed: M2 M3 M4 V1 V2 V3
  own checks passed: tile-slices check-clip-limits check-flat-timing check-ir check-layers
    check-slvt check-routed-floorplan check-clock-report check-product-gate check-reset-x
    check-scan-shift check-spares handoff-check tile-slices-test check-clip-limits-case
    check-flat-timing-case check-ir-case check-layers-case check-slvt-case
    check-routed-floorplan-case check-product-gate-case check-reset-x-case check-scan-shift-case
    check-scan-shift-spare-case check-spares-case check-spares-used-case handoff-check-case
  make signoff: every level and every own check passed

The clean build's DEFs of release 2.1's top and release 2.1.1's top are the same files as the
working build's, and its tile netlist, LEF and Liberty views too. Its GDS files differ from the
working build's only in the header's dates: with those zeroed they are equal, and the layer
comparison of the two tile GDS files finds no layer that differs. The release 2.1 top's DEF is
the one that release 2.1's own release run recorded. The flat timing read +9.1 ps setup and
+5.2 ps hold, as on the working build, so ``check-flat-timing`` in signoff/pending stays open.
