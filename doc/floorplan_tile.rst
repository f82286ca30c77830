Tile floorplan
==============

The tile ``dbf_tile`` is a tall rectangle whose pins all sit on its south edge, which faces the
spine of the top. Each beam owns a vertical band of a quarter of the core. Inside a band the
all-pass pipeline climbs from the input register at the south edge to the output register at
the north edge, and every register word lies across the band in bit order. These notes derive
the sizes that the floorplan and placement scripts use.

Core
----

The present synthesis at SS gives 20,086 cells and 3,514 registers in 3,096.6 um2. The first
full-size synthesis gave 20,537 cells and 3,802 registers, of which 288 held product bits that
never reach a result. They were taken out of the RTL after freeze
(runs/dbf_tile_constant_registers.rst). Every register becomes a scan flop after the floorplan. An SDFHx1 is 0.3645 um2 against
0.2916 um2 for the DFFHQNx1 that it replaces, so the cells to place come to 3,352.8 um2.

- At 68% utilization the core needs 3,352.8 / 0.68 = 4,931 um2.
- A 1:2.5 core of that area is 44.41 um wide. We round the width up to four sites, 44.496 um.
- A margin of 1.08 um (4 rows, 20 sites) on every side gives a die 46.656 um wide. The die keeps
  1:2.5 exactly, so it is 116.64 um high.
- The rows fill the core's height in pairs: 424 rows of 0.27 um, 114.48 um. The core is then
  44.496 by 114.48 um at 65.8% utilization.

On the first outline (45.36 um wide), a core 0.648 um narrower came to 68.0%, but it left one
M2 edge over its adjusted capacity at global route, beside the saturation logic of beam 3 at
the east edge, so we keep the core that the rounding up gives. Taps, port buffers and repair
bring the routed tile to 68.3% of the rows. The script computes the core from the netlist each
time, so a change of the RTL moves the outline with it.

Pins
----

The 277 pins are spread evenly over the core's width on the south edge, at
44.496 / 277 = 0.161 um. Neighbours alternate between M5 and M3, the two vertical layers, so
pins on one layer stand 0.33 um apart (9 tracks of M3, 7 of M5). Each pin is snapped to its
layer's nearest track.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
     - count
   * - beam 0
     - ``in_data[23:0]``, ``in_valid[0]``, ``in_swap[0]``, ``out_data[31:0]``, ``out_valid[0]``,
       ``out_swap[0]``, each bus from bit 0 up
     - 60
   * - beam 1
     - the same for beam 1
     - 60
   * - control, west
     - ``rst_n``, ``scan_en``, ``cfg_valid``, ``cfg_write``, ``cfg_addr[3:0]``, ``cfg_wdata[9:0]``
     - 18
   * - clock
     - ``clk``, on M5 at x = 23.76 um, the centre of the die
     - 1
   * - control, east
     - ``cfg_rdata[9:0]``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 18
   * - beams 2 and 3
     - as beams 0 and 1
     - 120

Each beam's pins lie under its own band, so the top's pair registers and capture registers of
that beam sit directly below the band that uses them.

Power grid
----------

The rails on M1 and M2 follow the rows. Pairs of VDD and VSS straps on M5, 0.12 um wide and
0.072 um apart, repeat every 2.976 um (15 pairs). The M5 straps are the tile's supply pins,
and the top connects to them from its M6 straps. Signals route on M2 to M5.

Port budgets
------------

The inputs come from the pair registers in the spine, within about 60 um of the south edge,
and the outputs go to the combiner's capture registers right next to the tile. Both ends are
registers on the same tree, so we give each side of the boundary 40% of the period:

- input and output delay, late: 0.40 x 714 = 285.6 ps, counted from the mean clock arrival at
  the tile's registers. That leaves 714 - 285.6 - 21 = 407 ps inside the tile for a port path,
  of which the clock-to-output of a scan flop (about 160 ps at SS into a long net) and 100 um of
  buffered wire use about 310 ps.
- input delay, early: 20 ps, the clock-to-output of the spine register at FF (about 38 ps)
  less 18 ps for the skew between the top's tree and the tile's.
- output delay, early: -10 ps, the hold time of the capture register at FF (about 7 ps) with a
  little margin.
- every input is driven by a ``BUFx2_ASAP7_75t_L``, and every output drives 5 fF (about 20 um
  of M4 and one flop input).

The shift mode uses the same shares of its 10 ns period.

Slice plan
----------

The datapath registers are placed by script before global placement and locked there. The
generator (``flow/dbf_tile/slice_plan.tcl``) reads the register record of synthesis, writes
``slice_plan.csv`` (instance, beam, word, bit, row, site) into the build folder, and the placement
script places and locks every listed flop at its site.

- A beam's band is 44.496 / 4 = 11.12 um wide and holds 29 slice columns of 0.384 um, one for
  each bit weight from 2^-9 (the lowest product bit) to 2^19. A state word (18 bits) takes
  columns 9 to 26, a carry-save product columns 3 to 28 (the lower bits never reach a result
  and have no register), an input sample columns 11 to 22,
  and a Booth-coded coefficient (15 bits) columns 7 to 21, under the partial product rows that
  it selects.
- The bits of a word are staggered over six rows by their column across the whole core, so
  flops in one row stand 2.30 um apart. That leaves room for each to grow to SDFHx3 where it
  stands. A word takes 6 rows (1.62 um).
- The 42 words of a beam take 252 of the 424 rows. The other 172 rows are shared out as gaps
  between stages by the logic that each gap holds: 1.6 units for a Booth product and its
  compressor tree, 1 unit for a section sum, 2.6 for the recursion's product and sum together,
  which gives 15.5 rows a unit.

.. list-table::
   :header-rows: 1

   * - stage (both phases)
     - words
     - first row
     - height (um)
   * - input
     - ``x_even``, ``x_odd``, ``x_last``
     - 3
     - 0.8
   * - u product
     - ``coefficient_u.booth``, product sum, carry and addend of ``section_u_even`` and ``_odd``
     - 45
     - 12.2
   * - u sum
     - ``section_u_*.result``, ``u_last``
     - 102
     - 27.5
   * - v product
     - ``coefficient_v.booth``, ``section_v_*`` product and addend
     - 144
     - 38.9
   * - v sum
     - ``section_v_*.result``, ``v_last_even``, ``v_last_odd``
     - 201
     - 54.3
   * - w product
     - ``coefficient_w.booth``, ``section_w_*`` product and addend
     - 249
     - 67.2
   * - w sum
     - ``section_w_*.result``
     - 306
     - 82.6
   * - recursion product
     - ``coefficient_y.booth``, ``recursion_*.product_sum``, ``product_carry``
     - 321
     - 86.7
   * - recursion sum
     - ``recursion_*.y``
     - 391
     - 105.6
   * - output
     - ``out_even``, ``out_odd``
     - 407
     - 109.9

The long wire of a beam is its output bus, which runs from the north end of the band to the
pins, because the port path has the most time to spare. The valid and swap flags and the
configuration registers are not listed and are placed by the placer. All 3,304 listed
registers of the present RTL are in the plan.

Scan
----

Every flop is swapped for its SDFH twin after the floorplan, with the enable on ``scan_en``.
After a first global placement the flops are split by x into four strips of equal count, one
per chain. A chain climbs the west half of its strip and comes down the east half, so both of
its ends are near the scan pins at the centre of the south edge. The chains hold 878 or 879
flops, and each stage inverts, since the SDFH has only QN. The clock gates stay as the RTL
instantiates them, with their test enable on ``scan_en``.

The layout flow leaves ``scan_en`` free so that repair builds its buffer tree and the shift
paths get hold repair. The function and shift modes of sign-off hold it at 0 and 1.

Results
-------

The present figures are in the run record of the first full-size layout (Tile layout, first
full-size run).
