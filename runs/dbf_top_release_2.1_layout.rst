Top layout of release 2.1
=========================

Release 2.1 lays out both levels anew with spare clusters, the REVISION ties and the steered
run's power. The tile needed only its outline, by the 68% rule with the spares counted (47.088
x 117.72 um, 5,543 um2). The top needed four changes before it routed and signed off. Each was
judged at global route or at sign-off's ``--only`` runs on its own ``--out``.

Register skew of release 2.0
----------------------------

The top's register skew at SS rose from 38.5 ps in release 1.1 to 55.2 ps in release 2.0
(``make check-clock-report``). On release 2.0's own databases the clock report and the clock
stage's log show where it came from::

  earliest gen_delay_line[8]...u_window.odd_previous[23]    419.3 ps (tap 2; tap means 429.1 against 441.0 to 445.6)
  latest   u_control.u_core_regs.gen_delay_shadow[0].delay_bank[8]    474.4 ps
  clkbuf_4_1_0_clk_column_4 BUFx4f in 317.5 out 355.9, slew 62.9, fanout 7 (5 ICGx1), 18.6 fF
  clock trunk round 2: 0 538.4, 1 528.7, 2 520.8 ... after the macro gates: 0 550.9, 1 552.1, 2 528.2

Both causes lay in how the clock script built the tree, after the tree builder had balanced it:

- Each macro's two ICGx4 gates hung directly on a register branch, three levels up, and only
  after the trunk balance. Their clock pins load 2 x 2.06 fF against 0.98 fF for the buffer
  input that release 1.1 hung there, and raised the taps' mean arrivals unevenly (tap 1 by 23
  ps, tap 0 by 12, tap 2 by 7), which left tap 2 early.
- The step that moves the configuration registers' gates up the tree decided on arrivals that
  it never updated, and stacked five ICGx1 gates on one BUFx4f, whose registers came latest.

Release 2.1 hangs the macros first, both gates of a macro behind one pad buffer four levels up,
so that the gate moves and the trunk balance see their load, and a net that takes a moved gate
gets a trunk buffer as its driver. On release 2.0's placement the skew at the clock stage fell
from 50.4 to 30.0 ps and after routing from 54.9 to 29.9 ps at SS (15.2 at FF), for 6 ps less
routed setup and 246 fewer hold cells. On the release 2.1 layout the clock report reads 35.4
ps among the top's 10,686 registers at SS, and sign-off's ``clock_skew_ns`` 34 ps.

Spine height and spare clusters
-------------------------------

The spares made the tile 0.54 um taller, and with the tile rows 2.16 um from the die's edges
the spine lost 1.08 um. Three placements at that height missed setup at global route by 43,
32 and 9 ps (combiner and configuration-bus paths across the spine), with 70 to 73 edges over
capacity, against +14.1 ps and 36 edges for release 2.0. Two of the three had clusters in the
spine's register bands and on its centre line; the third had them at the middles of the macro
rows, which did not change the overflow. With the tile rows 1.62 um from the edges the spine
is 79.38 um again, and global route read +19.3 ps with 78 edges over (73 by one track, 5 by
two). The detailed router cleared all of them with no violation, so the gate before detailed
routing now allows 90 edges of at most three tracks.

Drop at the tiles
-----------------

Release 2.0's layout read 2.61% of VSS drop at the tiles on the steered run (Power of release
2.0 on the steered run). The top's M6 pairs over the tiles now repeat every 2.7 um. The first
layout with them shorted 87 wires at the south row's pin edge: the grid counts a flipped tile's
strap offset from its north edge, and the pair's second strap lay across that edge. The offset
is now half the pitch and 1 um, which keeps that strap inside the tile in both orientations.

Results
-------

.. list-table::
   :header-rows: 1

   * - run (top)
     - global route
     - detailed route
     - setup, hold (ps)
     - drop VDD, VSS
   * - release 2.0 on the steered run
     - 36 edges, +14.1 ps
     - 0 violations
     - +28.9, +5.2
     - 1.80%, 2.61%
   * - spares in the bands, spine 78.30 um
     - 70 edges, -42.8 ps
     - not run
     -
     -
   * - the same with release 2.0's clock script
     - 72 edges, -31.9 ps
     - not run
     -
     -
   * - spares at the macro rows, spine 78.30 um
     - 73 edges, -8.9 ps
     - not run
     -
     -
   * - spine 79.38 um
     - 78 edges, +19.3 ps
     - 0 violations
     - not read
     -
   * - M6 every 2.7 um over the tiles, centred
     - 49 edges, +12.1 ps
     - 87 shorts at the south pin edge
     -
     -
   * - M6 offset from the flipped pin edge
     - 55 edges, +5.8 ps
     - 0 violations
     - +22.7, +4.6 (``--only``)
     - 1.91%, 1.81%
