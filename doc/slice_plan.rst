Tile slice plan
===============

The datapath registers of ``dbf_tile`` stand in bit-ordered slice columns. Each beam owns a
vertical band of the core, its pipeline climbs the band from the input register at the south
edge to the output register at the north edge, and every register word lies across the band
with its bits in order of weight. The plan is written from the netlist at placement, the
registers are locked at their sites before global placement, and a check on the routed tile
shows that they stayed there. The sizes of the band and the columns are derived in the tile
floorplan notes (Tile floorplan, Slice plan).

How the plan is made
--------------------

- ``flow/dbf_tile/slice_plan.tcl`` reads the register record of synthesis
  (``synth.registers.tsv``), which maps each RTL register bit to its flop, and writes
  ``slice_plan.csv`` into the build folder with one line for each flop (instance, beam, word,
  bit, row, site). A register bit that synthesis no longer records stops the script.
- ``slice_place`` (``flow/common/slice.tcl``) places each listed flop at its row and site, in
  the orientation of that row, and locks it. Global placement, repair and the clock tree then
  build around the locked flops.
- ``scripts/check_slices.py`` reads the routed DEF and the plan and measures how far each
  listed flop lies from its site.

Registers
---------

The plan lists the registers of the all-pass pipeline of every beam, 42 words and 826 flops
a beam, 3,304 in the tile. The valid and swap flags, the coefficient shadows and the
configuration bus registers are not listed, because they have no bit order to follow and
are placed by the placer. The table gives one beam, south to north, with the first row of
each stage as the present core of 424 rows gives it.

A product word holds only the bits that can reach a result. Carry bits 0 to 2, 4 and 28 are
zero for every operand, and in the u section, whose operand is an input sample, so are carry
bits 26 and 27 and the addend's bits 0 and 1. Sum bits 0 to 2 never reach a result, because
no carry can leave them. These bits have no register, and their sites stay empty. Bit 3 of
the carry is a register of its own (``product_carry_low``) in the same rows as the rest of
the carry word.

.. list-table::
   :header-rows: 1

   * - stage
     - words (both phases)
     - bits
     - columns
     - first row
   * - input
     - ``x_even``, ``x_odd``, ``x_last``
     - 12 each
     - 11 to 22
     - 3
   * - u product
     - ``coefficient_u.booth``
     - 15
     - 7 to 21
     - 45
   * -
     - ``section_u_*.product_sum``
     - 26 each (bits 3 to 28)
     - 3 to 28
     -
   * -
     - ``section_u_*.product_carry_low``, ``section_u_*.product_carry``
     - 22 each (bits 3 and 5 to 25)
     - 3 and 5 to 25
     -
   * -
     - ``section_u_*.addend``
     - 16 each (bits 2 to 17)
     - 11 to 26
     -
   * - u sum
     - ``section_u_*.result``, ``u_last``
     - 18 each
     - 9 to 26
     - 102
   * - v product
     - ``coefficient_v.booth``, ``section_v_*`` sum, carry and addend
     - 15, 26, 24 (carry bits 3 and 5 to 27), 18
     - as the u product, carry 3 and 5 to 27, addend 9 to 26
     - 144
   * - v sum
     - ``section_v_*.result``, ``v_last_even``, ``v_last_odd``
     - 18 each
     - 9 to 26
     - 201
   * - w product
     - as the v product, with ``coefficient_w`` and ``section_w_*``
     - 15, 26, 24, 18
     - as the v product
     - 249
   * - w sum
     - ``section_w_*.result``
     - 18 each
     - 9 to 26
     - 306
   * - recursion product
     - ``coefficient_y.booth``, ``recursion_*`` sum and carry
     - 15, 26, 24
     - 7 to 21, 3 to 28, 3 and 5 to 27
     - 321
   * - recursion sum
     - ``recursion_*.y``
     - 18 each
     - 9 to 26
     - 391
   * - output
     - ``out_even``, ``out_odd``
     - 16 each
     - 9 to 24
     - 407

Columns and bit order
---------------------

A beam's band is a quarter of the core's width (11.12 um), and the bands follow the beams'
pins from west to east. Each band holds 29 columns of 0.384 um. Column c holds bit c of a
carry-save product, which is bit c - 9 of the state format once the product is rounded, so
every word is placed by the weight of its bits:

- a state word (u, v, w, y, the addends and results, 18 bits with two fraction bits) takes
  columns 9 to 26, bit 0 in column 9
- an input sample enters the state format as x times 4, so its bit 0 stands in column 11
- the tile output is y saturated to 16 bits and takes columns 9 to 24
- a product's lowest nine bits (columns 0 to 8) are the fraction that the rounding drops, and
  only their carries into column 9 count, so columns 0 to 2 hold no register
- a Booth-coded coefficient (five radix-4 digits of 3 bits) takes columns 7 to 21, under the
  partial product rows that it selects

Within a word, bit 0 is the westmost and the sign bit the eastmost, the same order as the
tile's pins, which run from bit 0 up. The bits of a word are staggered over six rows by
their column, so that neighbouring flops of one row stand six columns (2.30 um) apart and
each has room to grow to SDFHx3 where it stands. A word therefore takes six rows, 1.62 um.

Of the 3,304 flops, 3,246 stand exactly at their column. The other 58 were moved along their
row by 4 to 13 sites (at most 0.70 um), because their room would have crossed the core's edge
at the outer columns of beams 0 and 3, or a tap cell held their site.

Why the order follows the data flow
-----------------------------------

Samples enter at the pins on the south edge and each pipeline stage is one step north:

- Every register-to-register path of a section runs from one stage to the next one north of
  it, across a gap that holds the logic of that path. The gap above each stage is shared out
  by what it holds: 1.6 units for a Booth product and its compressor tree, 1.0 for a section
  sum, and 2.6 for the recursion, whose product and sum logic lie together between the
  product registers and y. With 424 rows, 252 taken by words and a total of 11.1 units
  (0.2 below the input register), a unit is 15.5 rows.
- Because every word is aligned by weight, the sum and carry bits of a product, the addend
  and the result of the same weight stand in one column. The 3:2 stage and the adder of a sum
  cycle take their inputs from straight south, and the adder's carry runs west to east in
  the order of the bits.
- The two-register loop of the recursion (``recursion_*.product_*`` and ``recursion_*.y``)
  closes inside one gap. The loop is the tightest path of the tile, since the architecture
  fixes it to two cycles with one register between, so its wires are kept to the height of
  that gap and one column.
- The output words stand at the north end. The output bus runs back south to the pins along
  the band, because a port path has the most time to spare.

Check on the routed tile
------------------------

Every listed register must lie within 2 um of its assigned site in the routed tile. The
distance is taken between the flop's placed origin in the routed DEF and the lower left
corner of its site. ``make tile-slices`` runs the check, and ``make tile-slices-test`` also
moves one register (bit 5 of ``recursion_even.y`` of beam 2) 3 um east in a copy of the DEF
and expects the check to fail on it.

``make tile-slices-test`` on the routed tile of the present build (``build/dbf_tile``, the
layout that the top and the hand-off views are built from) printed:

.. code-block:: text

   FAR     gen_beam[2].allpass.recursion_even.y[5]$_SDFF_PP0_: site (28.242, 106.650) um, placed (31.242, 106.650) um, 3.000 um apart
   check_slices: 3304 registers checked, largest distance 3.000 um (gen_beam[2].allpass.recursion_even.y[5]$_SDFF_PP0_), 1 over 2 um, 0 missing
   check_slices: FAIL
   check_slices: 3304 registers checked, largest distance 0.000 um (gen_beam[3].allpass.x_odd[9]$_SDFF_PP0_), 0 over 2 um, 0 missing
   check_slices: PASS

The slice check holds: all 3,304 registers of the plan are in the routed tile, and none has
moved from its site. The routed DEF gives every one of them as FIXED, 3,216 as SDFHx1 and 88
as SDFHx2, so repair sized some of them up where they stood.

The check covers position only. It does not look at orientation or at the flops that the
plan leaves out.
