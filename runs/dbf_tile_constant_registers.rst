Tile constant registers
=======================

Each tile held 208 registers whose data input was tied low, 2,496 over the twelve tiles. They
were the bits of the carry-save product registers that the compressor tree can never set, kept
as flops by the register policy of synthesis. They served no function, so the RTL was changed
after freeze to leave them out. The change keeps every output of the tile as it was.

Cause
-----

Every product is registered as a 29-bit sum and a 29-bit carry word. The last 3:2 row of the
Booth tree shifts its majority bits up by one and feeds bit 0 with zero, and the sparse low
and high columns of the partial products leave more bits at zero. In the routed netlist the
208 registers with a tie cell on their data input were, for each of the eight phases of a tile:

.. list-table::
   :header-rows: 1

   * - register
     - bits tied low
     - flops a tile
   * - ``product_carry`` of the u, v and w sections and of the recursion
     - 0, 1, 2, 4, 28
     - 160
   * - ``section_u_*.product_carry``
     - 26, 27
     - 16
   * - ``section_u_*.product_sum``
     - 0, 1
     - 16
   * - ``section_u_*.addend``
     - 0, 1
     - 16

The u section is special because its operand and addend are input samples in the state format
(x times 4, sign-extended from bit 13), with two zero fraction bits and five equal sign bits.
A proof by SAT on the multiplier alone (Yosys ``sat -prove``, with the Booth code free) gave
the same bits for a free 18-bit operand and for a sample.

The tile's views held the outputs of these registers by case analysis. Without that, the slow
view gave a minimum period of 716.7 ps against the 714 ps clock (runs/dbf_top_route.rst),
because the paths from these registers are timed although they never switch.

Fix
---

``dbf_section`` and ``dbf_recursion`` now register only the bits that can change, and the sum
cycle takes the others as constant zeros. A parameter of ``dbf_section``
(``SAMPLE_OPERAND``) marks the u section. Carry bit 3 is a register of its own
(``product_carry_low``), because bit 4 next to it is always zero.

With the carry's low bits known to be zero, synthesis then found that sum bits 0 to 2 never
reach a result: no carry can leave them, since the carry word and the shifted addend are zero
there. It removed those 80 flops as unused. The RTL leaves them out too, so that RTL and
netlist hold the same registers.

We proved the old and new ``dbf_section`` (free operand, and sample operand as in the u
section) and ``dbf_recursion`` equal at their outputs for every input sequence from the reset
state, by temporal induction in Yosys (``miter -equiv``, ``sat -tempinduct -set-init-zero``).
A copy with carry bit 3 taken from bit 5 failed in the base case. These proofs ran in a
scratch folder and are not part of the repository.

The views no longer hold any register. They stop instead if a register with a tied data input
appears, because it would again set the model's minimum period. The slow view now gives
692.9 ps with nothing held.

Results
-------

The tile was rebuilt from synthesis to its views with ``make tile-abstract`` (46 s on six
threads). The floorplan script sizes the core from the netlist, so the outline shrank with the
registers.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells after synthesis
     - 20,537
     - 20,086
   * - registers
     - 3,802
     - 3,514
   * - registers with a tied data input
     - 208
     - 0
   * - tie cells
     - 208
     - 0
   * - standard cells of the routed netlist
     - 22,190
     - 21,261
   * - cell area without taps and fill (um2)
     - 3,650.6
     - 3,476.6
   * - die (um)
     - 47.52 x 118.8
     - 46.656 x 116.64
   * - rows used, routed
     - 69.3%
     - 68.3%
   * - SLVT share
     - 11.1%
     - 7.3%
   * - scan chain lengths
     - 950, 951
     - 878, 879
   * - registers in the slice plan
     - 3,592
     - 3,304
   * - slow view minimum period (ps)
     - 699.4 (with 208 held)
     - 692.9
   * - flow, routed and extracted: setup SS, hold FF (ps)
     - +14.6, +10.5
     - +21.1, +11.7
   * - sign-off setup, func SS (ps)
     - +20.8
     - +27.3
   * - sign-off hold, func FF (ps)
     - +10.2
     - +10.6
   * - sign-off hold, func SS (ps)
     - +29.8
     - +22.4

The sign-off figures before are from ``build/signoff/dbf_tile.full3`` and after from
``build/signoff/dbf_tile.h1`` (``--only slack,electrical``, both checks PASS). The worst paths
after the change:

.. code-block:: text

   setup func SS  gen_beam[2].allpass.section_v_even.product_sum[9] -> section_v_even.result[12]   0.0273 slack (MET)
   hold  func FF  scan_in[2] -> gen_beam[2].allpass.x_even[3]                                      0.0106 slack (MET)

Global routing had no overflow and the router ended with no violation. The slice check on the
routed tile passed with all 3,304 registers at their sites, and failed as it should on the copy
with one register moved 3 um (``make tile-slices-test``). ``make tile-equiv`` proved the routed
netlist (``6_final``) equal to the new RTL with scan enable low in 6 s. The scan shift
simulation of the tile (``make check-scan-shift-tile``) passed through all four chains of 878
and 879 stages with no mismatch, and the four-state reset check (``make check-reset-x``) found
no unknown control output in its 5 cases. The early sign-off on the placed tile
(``make tile-early``, ``build/signoff/dbf_tile.early1``) passed placement, sdc, constrained and
exceptions, and the floorplan check on the placed DEF (``make floorplan-check-tile``) passed. The routed floorplan check of the
tile passed (outline 0.400, pins, layers, four chains traced).

The testbench passes on the new RTL through both levels (``build/signoff/dbf_tile.rtl1``,
``build/signoff/dbf_top.rtl1``). ``make function`` passed at both levels with the same survivors
as before:

.. list-table::
   :header-rows: 1

   * - level and run folder
     - lines
     - branches
     - mutants
     - control mutants
     - survivor
   * - ``dbf_tile``, ``build/signoff/dbf_tile.function``
     - 100%
     - 100%
     - 30 of 30
     - 19 of 20
     - 98
   * - ``dbf_top``, ``build/signoff/dbf_top.function``
     - 99.1%
     - 98.6%
     - 30 of 30
     - 19 of 20
     - 91

Not run
-------

- A whole sign-off run of the tile. Only slack and electrical ran on the new layout, so
  sign-off's equivalence, gate-level simulation, clocks, DRC, LVS, power and IR drop are not
  checked here.
- The top was not rebuilt. Its floorplan follows the tile's LEF, so the die, the channels and
  the figures in the top's floorplan notes change when it is rebuilt on these views.
- Flat timing across the levels, and the hand-off views.

Sum bits 27 and 28 of every product, and bit 26 of the u products, are 1 in every cycle after
the first one out of reset. These 72 registers a tile are equal to each other (synthesis drives
their data inputs from one net), but they are not constant, because the reset state must
resolve to zero and these bits are 0 there. They stay as they are. One register shared by all
of them would keep the function but run a net across every band of the tile, and a reset value
of the product words that resolves to zero with these bits at 1 would need a new proof of the
reset state. Neither was tried.
