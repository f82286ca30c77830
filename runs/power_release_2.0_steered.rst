Power of release 2.0 on the steered run
=======================================

Release 2.0 was signed off with power and drop taken over the workload run, in which most
all-pass sections keep a zero coefficient (in tile 0, beams 0 to 2 for the whole run). The
steered run (Arborg-DBF design plan, Steered run) puts every section of every beam on live
data. We measured release 2.0's own layouts on that run before any layout of release 2.1:
copies of the release 2.0 builds of the tile and the top (``build/rel20``, the DEFs that the
release run of 05aa127 repeated byte for byte), with the bench of commit 07a96e1, whose only
changes are the steered run and the REVISION reads. Sign-off ran ``--only power,ir`` on both
levels with ``[power] workload = "test=steered,seed=23"`` and the window
``steered_from_ns`` to ``steered_to_ns`` (22,172.2 to 22,886.2 ns, 1,000 cycles), from
configurations in the build folder that point at the copies. The top took each tile at the
tile's own steered figure (``power.macro_mw.dbf_tile = 20.655``), as a whole run does from the
tile's report. ``make power-breakdown`` split both runs. Top figures rest on the SRAM's
typical-only view and are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - workload run
     - steered run
   * - tile power
     - 11.57 mW
     - 20.655 mW
   * - tile: clock tree, register clock pins, register data, logic, repair and hold buffers
     - 1.78, 3.41, 2.39, 3.32, 0.65
     - 2.47, 5.02, 4.00, 8.38, 0.77
   * - tile drop
     - 0.20%
     - 0.20%
   * - top power
     - 406.6 mW
     - 523.67 mW
   * - top: SRAM clock pins, drop allowance, twelve tiles, the top's own cells
     - 132.5, 72.0, 138.9, 63.2
     - 135.6, 72.0, 247.9, 68.2
   * - top drop, VDD and VSS
     - 1.77%, 1.47%
     - 1.80%, **2.61%** (limit 2.5%)

Each beam of tile 0 now draws 4.2 to 4.5 mW, against about 1 mW for a beam at zero. The product
gates never close in the window, since no code is zero, so the tile spends all that release 1.1
spent and the gates' own power on top. The SRAM clock pins barely move, because the write
clock already followed the write cycles and the read clock runs whenever the lines are full.

Drop at the top
---------------

At the steered power, VSS reads 2.61% (18.3 mV) at ``u_tile_4``, over the top's 2.5% share of
the specification's 3%, and VDD 1.80% at a west-end macro. Every tile reads 16.9 to 18.3 mV on
VSS against 8.5 to 12.4 mV on VDD, while the spine's own cells read less on VSS than on VDD.
The via counts between M5 and M9 over a tile are the same for both nets. The difference lies
in the top's M6 straps over the tiles: pairs every 5.4 um, centred on the tile's height, put a
VDD strap across the tile's centre and the VSS straps 2.7 um above and below it. The solver's
node at the tile's centre takes its VSS current 2.7 um along the tile's 0.12 um M5 pins to the
nearest VSS crossing, and the M5 wires inside the tile carry 53 mA-segments of VSS current
against 13 of VDD. Release 2.1 doubles the M6 straps over the tiles (pairs every 2.7 um), so
that every point of a tile pin lies within 1.35 um of a crossing of its own net.

Goals of release 2.1
--------------------

Each level may draw at most 2% above these figures on the steered run:

- tile: 20.655 x 1.02 = 21.07 mW;
- top: 523.67 x 1.02 = 534.1 mW, the goal 534.

The locked drop limits (tile 0.5%, top 2.5%) apply at that power.
