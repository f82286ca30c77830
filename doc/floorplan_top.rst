Top floorplan
=============

The top ``dbf_top`` is a 1.25:1 die with two rows of six tiles facing a horizontal spine. The
north row stands at R0 and holds subarrays 0 to 5, the south row is flipped (MX) and holds
subarrays 6 to 11, so that the pin edges of both rows face the spine and tile column c holds
subarrays c and c + 6. The spine carries the data from west to east: ingress registers at the
west edge, the 24 delay-line macros and their logic under the tile columns, the combiner's
capture registers beside the tiles, and the later adder levels along the centre line to the
egress registers. The monitor keep-out takes the north-east corner, and the strip east of the
tile array, under the keep-out, holds the egress registers and the control unit. These notes
derive the sizes that ``flow/dbf_top/floorplan.tcl`` computes from the tile's own outline.

.. image:: ../runs/dbf_top_placed.png
   :width: 600

Outline
-------

The tile's LEF gives 47.52 by 118.8 um. Tiles stand on a step of 0.432 um, the least common
multiple of the cell site (0.054 um) and the M3 and M5 track pitches (0.036 and 0.048 um), so
that their pins land on the top's tracks.

- Column pitch: 47.52 + 8 um of channel, rounded up to the step, is 55.728 um. The channels
  are 8.208 um wide, under the 10 um limit. They carry only routing and supply, so they need
  no more than the tiles' own spacing.
- Tile rows: 2.16 um of margin at the west edge and six columns end at
  2.16 + 6 x 47.52 + 5 x 8.208 = 328.32 um.
- Least width: the rows, a clearance of 4.32 um and the 70 um keep-out make 402.64 um.
- Least height: two rows of tiles, a margin of 2.16 um at the north and south edges and a
  spine of at least 72 um (two macros of 28 um, the gap between them and a band of logic on
  each side) make 313.92 um.
- The ratio then sets the height from the width: 402.64 / 1.25 = 322.11 um, rounded up to
  two rows, 322.38 um. The width is 1.25 x 322.38, rounded up to the step, 403.056 um.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
   * - die
     - 0 to 403.056
     - 0 to 322.38
   * - core (rows)
     - 1.08 to 401.976
     - 1.08 to 321.30
   * - south tile row (MX)
     - 2.16 to 328.32
     - 2.16 to 120.96
   * - spine
     - 1.08 to 401.976
     - 120.96 to 201.42 (80.46 um)
   * - north tile row (R0)
     - 2.16 to 328.32
     - 201.42 to 320.22
   * - keep-out
     - 333.056 to 403.056
     - 252.38 to 322.38
   * - strip east of the tiles
     - 332.64 to 401.976
     - 1.08 to 252.38

The rows end 4.736 um west of the keep-out. The die is 1.2503:1, and the spine came out
8.46 um taller than its least height, because the keep-out and the tiles set the width. The
die is 129,937 um2, under the outline goal of 130,000 um2 in the sign-off limits.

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
a band of about 10 um between each macro row and its tile row for the pair and capture
registers (131.05 to 159.05 um for the south macros, 163.39 to 191.39 um for the north).

In a pair, macro 0 stands 2.16 um inside the column's west edge, mirrored (MY in the north,
R180 in the south) so that its pins face east, and macro 1 stands 2.16 um inside the east
edge at R0 (MX in the south) with its pins facing west. The delay-line logic lies in the
26.48 um between the two pin edges, straight under the tile's pins, so every read pin is
within about 27 um of its window register. The macros are found by their instance names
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
     - under the strip, x from 333.6 to 402.1 um, on M5 and M7
   * - ``clk``
     - 1
     - south
     - x = 165.26 um, on M7

Pins of one layer stand at least 0.5 um apart, so the ingress pins spread over about 78 um
of the spine's 86.9 um and the ingress registers can sit in a thin column at the west edge.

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
within half a pad of the latest tap's at SS.

- Clock gates stand at the centre of the registers they clock. The builder takes a gate as a
  sink of its column, so every register behind it would land later by the gate and its own
  branch (72 to 78 ps at SS). Each gate's clock input moves up the column tree to the net
  whose arrival plus that branch comes nearest the column's free registers.
- The delay-line macros leave the net while the tree is built. Each then gets a clock buffer
  of its own beside its clock pins, fed three levels up the tree from the nearest register of
  its delay line. It is clocked about two buffers ahead of the registers that write it, which
  covers most of its 50 ps input hold without delay cells.

Power grid
----------

Supply comes down from the bumps on M9 and M8, which carry nothing else, through M7 and M6 to
the tiles' M5 straps (their supply pins) and to the top's own rails.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - VDD to VSS (um)
     - pair pitch (um)
     - reaches
   * - M1, M2
     - rails
     - 0.018
     - 0.27
     - 0.54
     - cell rows
   * - M5
     - vertical
     - 0.12
     - 0.192
     - 2.16, and 1.08 over the macros
     - rails of the rows, and the macros' M4 pins
   * - M6
     - horizontal
     - 0.544
     - 5.4
     - 10.8
     - tiles' M5 pins, M5 straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - 10.8
     - M6
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - 10.8
     - M7
   * - M9
     - vertical
     - 1.6
     - 25
     - 50, three straps 5 um apart under each bump column
     - bumps

- A tile is 118.8 um tall, so 11 M6 straps of each net cross each of its M5 supply pins of
  that net.
- Vias between M6 and M7 use a cut pitch of 0.078 um and between M8 and M9 one of 0.114 um,
  because the grid builder's default arrays there break the deck's cut spacing.
- M8 and M9 get a resistance of 8.4e-3 and 8.9e-3 kohm/um (set_layer_rc), since the kit gives them
  none.

The chip's bumps sit on a 50 um grid for each rail with 16 um pads. We centre the VDD grid on
the die a quarter pitch west and south of its centre, at x = 39.03 + 50i and
y = 48.69 + 50j um, and put VSS half a pitch further in both directions, at x = 14.03 + 50i and
y = 23.69 + 50j um. Each bump column lies over a group of three M9 straps of its net. The
westmost column is VSS, so the M9 pattern starts with a VSS group there. Bumps whose pad would
overlap the keep-out are left out, which leaves 44 VDD and 47 VSS bumps. The floorplan writes
each bump as nine points, 2 um apart along each strap under its pad, to
``build/dbf_top/bumps.toml``, in the form of sign-off's ``power.sources``, and
``flow/dbf_top/bumps.toml`` keeps the present copy (1,188 VDD and 1,269 VSS points).

Scan
----

Every flop with a scan twin becomes an SDFH after the floorplan, with its enable on
``scan_en``. The 32 flops of the reset synchronizers and the reset fan-out have asynchronous
resets and stay plain. After
a first global placement the chains are stitched by place:

- The 48 tile chains (950 or 951 flops, as traced in the tile's routed netlist) are dealt
  out west to east, three to twelve chains and four to three chains.
- Each core chain takes 8 of the top's flops for its ends, and the rest of the core domain's
  flops are poured into the chains with fewest stages, in slices from west to east, until they
  are level.
- Chain 15 holds the 88 flops of the ``pclk`` domain alone.
- A chain never ends on a synchronizer's first stage.
- The enable drives a buffer tree of its own, one buffer for each 24 loads by place and two
  levels above, because case analysis holds it in function and repair leaves it alone.

Chains 0 to 14 then hold 3,734 to 3,808 stages, a spread of 2.0%.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed DEF of each level and the flow's settings to
this plan: outline, utilization, routing layers, pin sides, the keep-out and its blockages, the
tile array and channels, the macros' places and orientation, and the scan chains traced from
port to port. ``make floorplan-check-top`` and ``make floorplan-check-tile`` run it, and
``make floorplan-check-case`` shows that it fails on ``tests/cases/check_floorplan_unflipped.def``,
a floorplan with the south row unflipped, a buffer in the keep-out and an ingress pin on the
east edge.
