Top floorplan
=============

The top ``dbf_top`` is a 1.25:1 die with two rows of six tiles facing a horizontal spine. The
north row stands at R0 and holds subarrays 0 to 5, the south row is flipped (MX) and holds
subarrays 6 to 11, so that the pin edges of both rows face the spine and tile column c holds
subarrays c and c + 6. The spine carries the data from west to east: ingress registers at the
west edge, the 24 delay-line macros and their logic under the tile columns, the combiner's
capture registers beside the tiles, and the later adder levels along the centre line to the
egress registers. The monitor keep-out takes the north-east corner, and the strip east of the
tile array, under the keep-out, holds the egress registers and the control unit. The die is the
chip's outline for the block, and these notes derive the sizes that ``flow/dbf_top/floorplan.tcl``
computes from it and from the tile's own outline.

.. image:: ../runs/dbf_top_placed.png
   :width: 600

Outline
-------

The die was sized in release 1.0 from that release's tile of 46.656 by 116.64 um. Its rows of
tiles, a clearance of 4.32 um and the 70 um keep-out made a least width of 397.456 um. The
ratio set the height from it, 397.456 / 1.25 = 317.96 um, rounded up to two rows, 318.06 um,
and the width is 1.25 x 318.06, rounded up to the tiles' step of 0.432 um, 397.872 um. The chip keeps that
outline, so ``flow/dbf_top/settings.tcl`` now fixes the die at 397.872 by 318.06 um and the
columns fit the tile to it.

The tile's LEF gives 47.304 by 118.26 um in release 3.0. Tiles stand on a step of 0.432 um, the least common
multiple of the cell site (0.054 um) and the M3 and M5 track pitches (0.036 and 0.048 um), so
that their pins land on the top's tracks.

- Column pitch: the widest on the step that leaves the clearance to the keep-out,
  (397.872 - 70 - 4.32 - 2.16 - 47.304) / 5 = 54.818 um, rounded down to the step, 54.432 um.
  The channels are 54.432 - 47.304 = 7.128 um wide, under the 10 um limit. They carry only
  routing and supply, so they need no more than the tiles' own spacing.
- Tile rows: 2.16 um of margin at the west edge and six columns end at
  2.16 + 6 x 47.304 + 5 x 7.128 = 321.624 um, 6.248 um west of the keep-out.
- Least height: two rows of tiles, a margin of 1.62 um at the north and south edges and a
  spine of at least 72 um (two macros of 28 um, the gap between them and a band of logic on
  each side) make 311.76 um, under the die's 318.06 um.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - die
     - 0 to 397.872
     - 0 to 318.06
   * - core (rows)
     - 1.08 to 396.792
     - 1.08 to 316.98
   * - south tile row (MX)
     - 2.16 to 321.624
     - 1.62 to 119.88
   * - spine
     - 1.08 to 396.792
     - 119.88 to 198.18 (78.3 um)
   * - north tile row (R0)
     - 2.16 to 321.624
     - 198.18 to 316.44
   * - keep-out
     - 327.872 to 397.872
     - 248.06 to 318.06
   * - strip east of the tiles
     - 325.944 to 396.792
     - 1.08 to 248.06

The die is 1.2509:1, and the spine is 78.3 um, 6.3 um taller than its least height. It
narrowed from 80.46 um when the tile grew taller in release 2.0 and again when the spares came
in release 2.1, where the tile rows moved to 1.62 um from the die's edges to keep it near
that, and the channels narrowed from 8.208 um to 7.128 um. The die is 126,547 um2, under the outline goal of 130,000 um2 in the sign-off
limits.

The keep-out holds no rows, a hard placement blockage covers it, and routing blockages bar
M1 to M5. Blockages on M8 and M9 stop the supply straps there at its edge, so only M6 and M7
cross it. The channels get hard placement
blockages, and their rows, with the margins beside the tile rows, are cut before the taps go
in, so that no tap lands there either.

Delay-line macros
-----------------

Each column's spine holds the four ``fakeregfile_64x64`` macros (8.36 by 28 um, all pins on
the left edge on M4) of its two subarrays. The pair of the north subarray stands above the
spine's centre line and the pair of the south subarray below it, 4.34 um apart, which leaves
a band of about 9.5 um between each macro row and its tile row for the pair and capture
registers (128.89 to 156.89 um for the south macros, 161.23 to 189.23 um for the north).

In a pair, macro 0 stands 2.16 um inside the column's west edge, mirrored (MY in the north,
R180 in the south) so that its pins face east, and macro 1 stands 2.16 um inside the east
edge at R0 (MX in the south) with its pins facing west. The delay-line logic lies in the
25.83 um between the two pin edges, straight under the tile's pins, so every read pin is
within about 26 um of its window register. The macros are found by their instance names
(``gen_delay_line[i]`` and ``gen_port[p]``) and placed on the M4 track grid. The rows keep
1.08 um from their pin edges and 0.54 um from their top and bottom.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - place
   * - ``ingress_data``, ``ingress_valid``
     - 300
     - west
     - within the spine's height, on M4 and M6
   * - ``egress_data``, ``egress_valid``
     - 132
     - east
     - within the spine's height, on M4 and M6
   * - APB, ``pclk``, ``presetn``, ``sym_strobe``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 125
     - south
     - under the strip, x from 328.7 to 396.8 um, on M5 and M7
   * - ``clk``
     - 1
     - south
     - x = 162.77 um, on M7

Pins of one layer stand at least 0.5 um apart, so the ingress pins spread over about 78 um
of the spine's 79.4 um and the ingress registers can sit in a thin column at the west edge.

The clock enters at the foot of the channel between columns 2 and 3 and runs north on M7
over the channel to the root at the centre of the spine, which is also the centre of the
tile array. The channel holds no cells but leaves room for the wire, so the trunk to the six
columns starts balanced. The core reset and the scan pins go with the APB pins under the
strip, because the reset synchronizers sit in the control unit there and the chains are
stitched by place after a first placement, with both ends of each chain on flops of the top.
Shift runs at 10 ns, so the length of a chain's first and last wire costs nothing.

Clock tree
----------

The root buffer stands at the spine's centre above the clock pin. Repeaters run west and east
from it along the centre line, one at each column's tap, and the strip east of the tiles has
a tap of its own. The tree builder makes one tree under each tap, counting the tiles'
insertion delay from their timing views, so the tiles' clock pins are fed that much earlier.
Pad buffers ahead of the taps near the root then bring each tap's mean register arrival to
within 1.25 pads of the latest tap's at SS. The macros' gates hang on the tree before the
gates move and the taps are balanced, so that both steps see their load.

- Clock gates stand at the centre of the registers they clock. The builder takes a gate as a
  sink of its column, so every register behind it would land later by the gate and its own
  branch (72 to 78 ps at SS). Each gate's clock input moves up the column tree to the net
  whose arrival plus that branch comes nearest the column's free registers. The buffer that
  drives such a net becomes a trunk buffer, since five gates on a BUFx4f slowed every register
  below it (63 ps of slew).
- Each delay-line macro's ``rclk`` and ``wclk`` are driven by two clock gates (ICGx4) of its
  SRAM wrapper. The write gate is open on write cycles, and the read gate is closed in reset
  and during the fill. The
  gates' clock inputs leave the net while the tree is built. Both gates then stand at the
  macro's clock pins behind one pad buffer, which hangs four levels up the tree from the
  nearest register of its delay line. The macro is clocked about two buffers ahead of the
  registers that write it, which covers most of its 50 ps input hold without delay cells.
  In release 2.0 the two gates hung on the tree directly, three levels up, and after the taps
  were balanced. Each gate's clock pin loads four times a buffer's input, so the branches
  with macros slowed by up to 20 ps and the tap nearest the root came early. The register
  skew at SS rose from 38.5 ps in release 1.1 to 55.2 ps, and release 2.1 brings it back
  (runs/release_2.1.rst).

In the routed top of release 2.0 the tree reaches 10,686 registers with a skew of 55.2 ps at
SS, and hold repair added 1,787 cells.

Power grid
----------

Supply comes down from the bumps on M9 and M8, which carry nothing else, through M7 and M6 to
the tiles' M5 straps (their supply pins) and to the top's own rails. The grid follows where the
current is drawn. Of the 406.6 mW that sign-off's workload gives the top in release 2.0,
205.5 mW is in the 24 delay-line macros (the SRAM view's 5.6 mW each behind its clock gates,
132.5 mW of it on the clock pins, and the 3 mW that sign-off adds for drop analysis),
138.9 mW in the tiles and 62 mW in the top's cells, nearly all in the spine. So a macro draws
up to 12.2 mA through its M4 rails and a tile 16.5 mA through its M5 pins. The grid was sized
for release 1.1's 15.3 mA and 19.7 mA and is kept.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pair pitch (um)
     - reaches
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - cell rows
   * - M5
     - vertical
     - 0.12, and 0.312 over the macros
     - 2.16, and 1.08 over the macros
     - rails of the rows, and the macros' M4 rails
   * - M6
     - horizontal
     - 0.544
     - 10.8, and 5.4 over the tiles
     - tiles' M5 pins, M5 straps
   * - M7
     - vertical
     - 0.544
     - 10.8, and 2.16 over the macros
     - M6
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - M7
   * - M9
     - vertical
     - 2.0
     - 6.0
     - bumps

- M8 and M9 are as wide as M8 may be (2.0 um) at the least spacing for that width (1.0 um),
  so that each rail has a third of both layers. M9 spreads each bump's current north and
  south, and M8 is the only layer above M6 that carries it east and west between the bump
  columns, 25 um apart.
- Over a tile, M6 crosses its M5 pins every 5.4 um for each net, so that a tile's current
  runs at most 2.7 um along its own straps. These straps are centred on the tile's height,
  so no strap sits at a row's pin edge.
- The core's M7 straps are placed by the script in the widest gap between the tile edges,
  taken on the strap spacing. They now stand centred 4.104 um into the core, 0.16 um clear of
  the tile edges. A strap that straddled a tile edge put the core's and the tile grid's M6 to
  M7 vias too close together, and the first route of release 2.0 left 274 violations there.
- Over a macro, M5 straps of 0.312 um cross its 18 rails of each net every 1.08 um, and M7
  straps every 2.16 um join M6 to M8. The macros get no M6 of their own: the spine's
  east-west wires cross them on M6, and M6 straps there left 222 edges over capacity.
- Vias between M6 and M7 use a cut pitch of 0.078 um and between M8 and M9 one of 0.114 um,
  because the grid builder's default arrays there break the deck's cut spacing.

The chip's bumps sit on a 50 um grid for each rail with 16 um pads. We centre the VDD grid on
the die a quarter pitch west and south of its centre and put VSS half a pitch further in both
directions. Bumps whose pad would overlap the keep-out are left out. The floorplan writes each
bump as points 2 um apart along each M9 strap of its net under its pad, to
``build/dbf_top/bumps.toml``, in the form of sign-off's ``power.sources``, and
``flow/dbf_top/bumps.toml`` keeps the present copy.

Drop budget
~~~~~~~~~~~

The top's share of the static drop is 2.5% (17.5 mV at the typical 0.70 V at which the power
is taken). The figures below are from sign-off's drop analysis of the final layout and from
``make ir-split``, which solves sign-off's case with each layer in turn at almost no
resistance. The layer falls are those of release 1.0's layout, because ``make ir-split`` was
not run on release 2.0's. The whole drop is given for both.

In release 1.0 the 44 VDD bumps carried 686 mA in all, 15.6 mA on average and at most 51.1 mA (at
(85.6, 146.5), over the south macro row), and the 47 VSS bumps at most 47.0 mA. The table
gives the fall of the worst drop when each layer group is taken at almost no resistance, and
the largest current that sign-off's solver put through one segment of that layer (the solver
splits a wide strap into several segments side by side). The falls rank the layers and do not
add up. The largest single fall on VDD, 6.6 mV, is 38% of the share, and the worst pin (the
westmost macro, 15.0 mV) leaves 2.5 mV of it. Figures from release 1.0's release run and
``make ir-split`` on its layout (runs/dbf_top_ir.rst). In release 2.0's recorded run the same
macro is the worst VDD pin at 12.4 mV, which leaves 5.1 mV of the share, and the worst VSS
pin is in ``u_tile_4`` at 10.3 mV.

.. list-table::
   :header-rows: 1

   * - layers
     - VDD fall (mV)
     - VSS fall (mV)
     - largest current in one solver segment, VDD / VSS (mA)
   * - bumps, M9 and V8
     - 6.6
     - 2.1
     - 4.11 / 3.29
   * - M8
     - 6.4
     - 1.7
     - 4.58 / 4.57
   * - V7
     - 0.6
     - 0.3
     - 1.46 / 0.95
   * - M7
     - 5.5
     - 2.1
     - 1.99 / 1.53
   * - V6
     - 0.3
     - 0.3
     - 4.17 / 3.21
   * - M6
     - 6.1
     - 1.8
     - 2.52 / 1.86
   * - V5
     - 0.5
     - 0.5
     - 1.11 / 0.81
   * - M5
     - 3.2
     - 4.6
     - 1.85 / 1.03
   * - V4
     - 0.9
     - 0.0
     - 1.02 / 0.53
   * - M4 (the macros' rails)
     - 2.6
     - 0.0
     - 0.52 / 0.85
   * - M1 to M3 and their vias
     - 1.4
     - 0.0
     - not read / not read
   * - whole drop, release 1.0
     - 15.0 (2.14%)
     - 12.2 (1.74%)
     -
   * - whole drop, release 2.0
     - 12.4 (1.77%)
     - 10.3 (1.47%)
     -

Scan
----

Every flop with a scan twin becomes an SDFH after the floorplan, with its enable on
``scan_en``. The 32 flops of the reset synchronizers and the reset fan-out have asynchronous
resets and stay plain. After
a first global placement the chains are stitched by place:

- The 48 tile chains (881 or 882 flops, as traced in the tile's routed netlist) are dealt
  out west to east, three to twelve chains and four to three chains.
- Each core chain takes 8 of the top's flops for its ends, and the rest of the core domain's
  flops are poured into the chains with fewest stages, in slices from west to east, until they
  are level.
- Chain 15 holds the 88 flops of the ``pclk`` domain alone.
- A chain never ends on a synchronizer's first stage.
- The enable drives a buffer tree of its own, one buffer for each 24 loads by place and two
  levels above, because case analysis holds it in function and repair leaves it alone.

Chains 0 to 14 then hold 3,530 to 3,534 stages in release 2.0, a spread of 0.1%.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed DEF of each level and the flow's settings to
this plan: outline, utilization, routing layers, pin sides, the keep-out and its blockages, the
tile array and channels, the macros' places and orientation, and the scan chains traced from
port to port. ``make floorplan-check-top`` and ``make floorplan-check-tile`` run it, and
``make floorplan-check-case`` shows that it fails on ``tests/cases/check_floorplan_unflipped.def``,
a floorplan with the south row unflipped, a buffer in the keep-out and an ingress pin on the
east edge.

Two-beam derivative
-------------------

The derivative ``dbf_b2_top`` keeps the data flow of the four-beam top. Two rows of six tiles
face a horizontal spine, column c holds subarrays c (north, R0) and c + 6 (south, MX), samples
enter on the west edge, and the beams leave on the east edge. Its die is sized from its own
tiles, which are 73% of the four-beam tile in both width and height, while the monitor keep-out
stays 70 by 70 um. The north row must end west of the keep-out, so the die is about 78 um wider
than the tile rows whatever their size. The keep-out therefore takes 24% of the die's width and
30% of its height, against 18% and 22% at the four-beam top, and 7.1% of its area against 3.9%.
``flow/dbf_b2_top/floorplan.tcl`` computes the figures below from the tile's LEF, the macro's
LEF and the netlist's ports, with the settings in ``flow/dbf_b2_top/settings.tcl``. The later
stages run the four-beam top's scripts, and the level's settings file gives them its spare
clusters.

.. image:: ../runs/dbf_b2_top_placed.png
   :width: 600

Outline
~~~~~~~

The tile's LEF gives 34.344 by 85.86 um, with its 157 pins on the south edge. The die's height
follows from the two tile rows and the spine, and its width from the ratio.

- Ingress pins: the 300 ingress pins stand on the spine's west edge, half on M4 and half on M6,
  so that the spine stage carries them straight east. At 0.384 um between pins of one layer,
  which is eight M4 tracks or six M6 tracks, they span 150 x 0.384 = 57.6 um, and with 1 um
  kept at each end the spine needs 59.6 um. The four-beam top's 0.5 um rounds up to 0.528 um
  on the M4 tracks and would need a spine of 81.2 um and a die 21.6 um taller and 27.2 um wider.
- Macro row: with one macro per subarray the twelve macros stand in a single row of 28 um on
  the spine's centre line. With a band of 9.5 um on each side for the window and capture
  registers, as at the four-beam top, the row needs 47 um, so the ingress pins set the spine.
- Height: 2 x 85.86 + 2 x 1.62 + 59.6 = 234.56 um, rounded up to two rows, 234.9 um.
- Width: 1.25 x 234.9 = 293.625 um, rounded up to the tiles' step of 0.432 um, 293.76 um. The
  die is 1.2506:1 and 69,004 um2.
- Column pitch: the widest pitch on the step that leaves 4.32 um to the keep-out is
  (293.76 - 70 - 4.32 - 2.16 - 34.344) / 5 = 36.587 um, rounded down to 36.288 um. Its tile
  edges, taken modulo the 5.4 um spacing of the core's M7 straps, leave a widest gap of
  0.648 um, which would put a 0.544 um strap 0.052 um from a tile edge. The script steps the
  pitch down until the straps keep 0.1 um, which gives 35.856 um (a gap of 1.512 um, 0.484 um
  clear).
- Channels: 35.856 - 34.344 = 1.512 um. They hold no logic and no wire needs them, since the
  spine reaches every tile pin and the clock and the supply cross the tiles above their M5.
- Tile rows: from 2.16 um at the west edge to 2.16 + 5 x 35.856 + 34.344 = 215.784 um, which is
  7.976 um west of the keep-out.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - die
     - 0 to 293.76
     - 0 to 234.9
   * - core (rows)
     - 1.08 to 292.68
     - 1.08 to 233.82
   * - south tile row (MX)
     - 2.16 to 215.784
     - 1.62 to 87.48
   * - spine
     - 1.08 to 292.68
     - 87.48 to 147.42 (59.94 um)
   * - macro row
     - 8.1 to 215.244
     - 103.49 to 131.49
   * - north tile row (R0)
     - 2.16 to 215.784
     - 147.42 to 233.28
   * - keep-out
     - 223.76 to 293.76
     - 164.9 to 234.9
   * - strip east of the tiles
     - 220.104 to 292.68
     - 1.08 to 164.9

The strip east of the tiles is the keep-out's cost. It is 72.6 by 163.8 um, 17% of the die
against 13.5% at the four-beam top, and holds the combiner's last levels and the egress
registers at the spine's east end, the control unit by the APB pins on the south edge, and
spare clusters. The spine runs on across it to the east edge, 17.5 um below the keep-out.

Rows, blockages and taps follow the four-beam top. The tile rows with their margins and
channels, the 4.32 um beside the last column and the keep-out hold no rows. The pieces of row
left between that margin and the keep-out (220.104 to 223.76 um) are under 5 um wide and are
dropped too. The channels and
the keep-out get hard placement blockages, and the keep-out bars M1 to M5, M8 and M9.

Delay-line macros
~~~~~~~~~~~~~~~~~

Each column holds the two ``fakeregfile_64x64`` macros (8.36 by 28 um, all pins on the left
edge on M4) of its subarrays, side by side in the macro row. The north subarray's macro stands
0.54 um inside the column's west edge turned R180, so that its pins face east, and the south
subarray's macro 0.54 um inside the east edge at R0, with its pins facing west. The delay-line
logic of both lies in the 16.544 um between the two pin edges and in the bands above and below
the row, which are 16.0 and 15.9 um tall.

Column 0's west macro stands 5.4 um farther in (5.94 um inside the column, from x = 8.1 um),
because 146 of the 300 ingress pins face it. At 0.54 um in, its halo left one 0.54 um strip of
row beside the pins, and the edge registers were legalized a median 8.2 um and up to 20.6 um
from their ports, around the macro and into the bands. The 5.4 um give 5.94 um of row between
the core's edge and the halo, 108 row pieces and 641.5 um of row beside the macro in the routed
top. With its register beside the port, each ingress path is short, so hold repair pads it. A
port then takes its register (SDFHx1, 1.35 um), its port buffer, two or three hold pads and, for
the data, the valid gate (AND2x2), about 2.5 um of row in all. The cells there take 474 um of
the 641.5 um (74%), which leaves about 167 um for later pads and spare use. Column 0's
delay-line logic keeps 11.144 um between the pin edges. The ingress room is a setting of the
derivative (``ingress_room``). The macro's read data take the lowest 6 um of its pin edge at R0,
so each macro's read data come out at the end of the row nearest its own tile, and its write
data and addresses in the middle. The read pins then lie 22 to 24 um from the inputs of the
nearer beam of their tile and 34 to 40 um from the farther beam's, so the window registers can
stand within the 30 um of the read pins that the read path allows and still face their tile.

The backs of two columns' macros stand 2.592 um apart across each channel, so the row blocks
M1 to M4 for 19.3 um at every channel. The spine's east-west wires pass in the bands on M2 and
M4 and cross the row on M6, which the macros' grid leaves free as at the four-beam top. The
macros are found by their instance names (``gen_delay_line[i]``) and snapped to the M4 tracks.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - place
   * - ``ingress_data``, ``ingress_valid``
     - 300
     - west
     - y from 88.956 to 146.192 um, on M4 and M6
   * - ``egress_data``, ``egress_valid``
     - 66
     - east
     - within the spine's height (109.328 to 126.992 um), on M4 and M6
   * - APB, ``pclk``, ``presetn``, ``sym_strobe``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 125
     - south
     - under the strip, x from 221.4 to 292.5 um, on M5 and M7
   * - ``clk``
     - 1
     - south
     - x = 108.432 um, on M7

The clock enters at the foot of the channel between columns 2 and 3, the middle of the tile
array, and runs north to the root at the spine's centre, as at the four-beam top. A core M7
strap stands over that channel (0.544 um wide, centred at x = 108.972 um), and with the pin
under it the router took the clock off M7 at the pin. The floorplan therefore places the pin
once the grid stands, on the M7 track at the middle of the widest part of the channel that the
straps leave free. The grid centres the strap in the channel, so the two parts beside it are
equal (0.484 um each), and on a tie the west part is taken (108.216 to 108.7 um). The clock then
leaves its pin on M7 and runs north over the channel beside the strap to the spine.

Clock tree, grid and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

- Clock tree: the four-beam top's structure, with the root above the clock pin, repeaters on the
  spine's centre line with a tap for each column and one for the strip, pad buffers that balance
  the taps, the macros' gates four levels up their column tree, gated branches hung by trial and
  the configuration bus's early leaf (see below). The centre line is now the macro row, so the
  trunk's buffers are legalized into the logic between the pin edges or into the nearest band.
  The root's place above the clock pin falls where two macros' backs meet, so it is legalized
  into the nearest free rows.
- Configuration bus leaf: the 15 address, data and write registers hang on the net of their
  column tree whose arrival, with the leaf's own buffer, comes nearest 40 ps at SS ahead of the
  mean of the tree's registers, which the port budgets follow. The levels up the tree are about
  21 ps apart, so the lead lands within about 10 ps of the setting. The tiles' registers stand 9
  ps ahead of that mean at SS in the routed top (387.4 against 396.4 ps), so the lead at the
  tile inputs is about 35 ps. In the first pass the lead was taken from the registers' own leaf,
  which stood about 10 ps later than the tree's mean, and the nearest level gave 21 ps there,
  which came to 11.4 ps ahead of the tree's mean in the routed top. The clock report prints the
  lead against the setting.
- Power grid: the four-beam top's layers, widths and pitches. The core's M7 straps stand 5.292
  um into the core, 0.484 um clear of the tile edges, and the tiles' M6 straps cross their M5
  pins as at the four-beam top. The bumps keep their 50 um grids: 22 VDD and 23 VSS bumps lie
  outside the keep-out, against 44 and 47, for a power goal of 294 mW against 588 mW. The
  floorplan writes them to ``build/dbf_b2_top/bumps.toml``, and ``flow/dbf_b2_top/bumps.toml``
  keeps the present copy.
- Spare cells: release 2.1's rule of 4 spare registers and 20 spare gates within 40 um of every
  cell. A cluster stands on the centre line at each column's centre, between the pin edges (6),
  in each band at each channel's centre, between two tiles' pin edges (10), in each band at the
  west end for the ingress, where the first macro blocks the centre line (2), and on a grid of 4
  by 5 in the strip, 18.1 by 32.8 um apart (20). The 38 clusters hold 86 um2.
- Scan: 16 chains as at the four-beam top. The 48 tile chains of 442 flops are dealt out west to
  east, three to twelve chains and four to three, the top's own core flops level the 15 core
  chains at about 1,810 stages each, and chain 15 holds the ``pclk`` domain.

``scripts/check_floorplan.tcl`` holds the placed derivative to this plan. It takes the design's
name from the layout, and checks the 12 macros in one row across the spine's centre line, each
in its own column and half (the north subarray's in the west half at R180, the south
subarray's in the east half at R0), with the four-beam top's rules for the rest.
