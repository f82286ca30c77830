Arborg-DBF design plan
======================

Arborg-DBF is the receive true-time-delay beamformer for one polarization of
the radio unit. It takes twelve real 12-bit IF streams at 2.8 GS/s, two
samples a cycle on the 1.40 GHz core clock ``clk``, delays each stream by a
coarse and a fractional amount per beam, and sums the twelve delayed streams
into ``NUM_BEAMS`` beams (planned 4, accepted 2 to 4). It is built on ASAP7 and
closed at the slow corner (SS, 0.63 V, 100 C).

This note is the specification. It covers releases 1.0 to 3.0, and its last
sections say what release 1.1 added to release 1.0, how release 2.0 gates
the clock to save power, what release 2.1 adds for metal-only changes, the
flag that release 2.1.1 added in metal, and how release 3.0 closes the same
block at 1.50 GHz, which also meets the 1.40 GHz clock. The note also covers
the two-beam derivative, the same design built with two beams per tile, and
its last section gives what that configuration changes. Ports and registers are in
the interface notes (Arborg-DBF interface), and the findings of the plan
review in the review table (Arborg-DBF design review).

Data flow
---------

Samples enter on the west edge, are written into the delay-line SRAMs along a
horizontal spine across the middle of the die, are read out per beam into the
tiles above and below the spine, come back into the spine for the combiner and
leave on the east edge.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ingress
     - top
     - registers each subarray's pair at the west edge, zeroes samples whose
       valid is low, carries pairs along the spine
   * - delay line (x12)
     - top
     - writes two pairs as one word into the subarray's macros every other
       cycle, reads one word per beam every other cycle, selects a
       four-sample window per beam
   * - tile ``dbf_tile`` (x12)
     - tile
     - one first-order Thiran all-pass per beam in two-phase polyphase form
   * - combiner
     - top
     - per beam and phase, the sum of the twelve tiles, a right shift of 0 to
       4, round half-up and saturation to 16 bits. From release 1.1 also a
       saturation bit per beam and phase for the clip flags
   * - control
     - top
     - APB4 register file on ``pclk``, request and acknowledge bridge to
       ``clk``, configuration bus to the tiles, strobe capture, reset
       synchronizers. From release 1.1 also the clip flags

Throughput is two samples per beam every cycle. There is no back-pressure
anywhere, and every unit advances on every core cycle.

Numbering
~~~~~~~~~

We count time in rising edges of ``clk``. Edge R is the first edge at which
the core reset synchronizer samples ``rst_n`` high. The ingress accepts its
first pair at edge R + 4. The pair sampled at edge R + 4 + j is pair j of the
subarray, holding samples 2j (low half) and 2j + 1 (high half). Word k holds
pairs 2k and 2k + 1, that is samples 4k to 4k + 3. Output group g of a beam
is its samples 4g to 4g + 3, and output pair p its samples 2p and 2p + 1.

Arithmetic
----------

.. list-table::
   :header-rows: 1

   * - value
     - format
   * - input sample x
     - 12-bit two's complement integer
   * - state value X = 4x
     - 18-bit signed, two fraction bits
   * - coefficients a, a2 (a^2), a4 (a^4)
     - signed 10-bit Q1.9, code c means c/512
   * - u, v, w, y
     - 18-bit signed, two fraction bits
   * - tile output
     - y saturated to 16 bits, two fraction bits
   * - combiner sum
     - 20-bit signed, exact
   * - egress sample
     - 16-bit signed

Two operators are used throughout. R(p) = floor((p + 256) / 512) rounds a
full-precision product of a coefficient code and a state value half-up to two
fraction bits. sat_N(z) clamps z to the N-bit signed range.

The filter is H(z) = (a + z^-1) / (1 + a z^-1). The tile computes it in the
look-ahead form, for every sample n:

- u[n] = sat_18(X[n-1] + R(a X[n]))
- v[n] = sat_18(u[n] + R(-a u[n-1]))
- w[n] = sat_18(v[n] + R(a2 v[n-2]))
- y[n] = sat_18(w[n] + R(a4 y[n-4]))
- tile output t[n] = sat_16(y[n])

Note that the v product uses the negated code -a, so that every section has
the same form and rounds the same way. Legal codes are a in -511 to +511 and
a2, a4 in 0 to 511. Software is expected to load a2 = round(a^2) and a4 =
round(a^4), but any legal set gives the bit-exact result of these equations.
Code -512 in any field, and a negative a2 or a4, is refused by the register
file, because a4 = -1.0 makes the recursion lossless and a2 = a4 = +1.0 can't
be written.

The combiner forms, per beam and sample, S = t_0 + ... + t_11 (exact in 20
bits) and the egress sample sat_16(floor((S + h) / 2^s)), where s is the
beam's shift (0 to 4) and h is 2^(s-1), or 0 when s = 0. In release 1.1 a
valid pair in which sat_16 changes either sample sets the beam's clip flag.

Delay line
----------

Each subarray's delay line is duplicated into two 1R1W 64 x 64 macros (one at
two beams). Macro 0 serves beams 0 and 1, and macro 1 beams 2 and 3. Both
macros are written with the same word every other cycle. A word is 50 bits:
four samples (48 bits, the oldest in bits 11:0) and the valid bits of its two
pairs (bit 48 for pair 2k, bit 49 for pair 2k + 1). Bits 63:50 are written as
zero.

Word k is written at address k mod 64 on edge R + 7 + 2k. Each read port
alternates between its two beams. Beams 0 and 2 capture their read address on
edge R + 8 + 2g for group g, and beams 1 and 3 one edge later, on
R + 9 + 2g, which is also the write edge of word g + 1.

For a delay of d samples (0 to 240), with q = floor(d / 4) and r = d mod 4, a
beam reads word g - q for group g. The window is the eight samples of the
word just read (upper four) and the word that this beam read before it (lower
four), and the group is the four samples that start r places below the upper
word:

    out[4g + i] = window[4 + i - r], i = 0 to 3

At a constant delay this is out[n] = x[n - d]. The read trails the write by
at least one word and leads the next overwrite of its address by three, so a
read and a write never meet on one address at delays up to 240. A write of a
delay above 240 is refused by the register file, and an assertion in the
delay line checks in every write cycle that the two addresses differ.

After reset the words are unknown. Groups 0 to 62, whose reads come before
word 63 is written, read as zeros with valid low, on every beam. The lower
half of the window at group 63 therefore comes from that forced read.

Valid
~~~~~

A sample whose ingress valid is low enters as zero, and its pair is stored as
not valid. An output pair of the window is valid when every stored pair that
its two samples come from is valid: one pair at even delays and two at odd
ones. A tile output pair p is valid when the tile's input pairs p, p - 1 and
p - 2 were valid, which covers every x, u and v that its feed-forward terms
read. The recursive tail of a zeroed sample decays as a4 per two cycles and
is not flagged. Egress valid for a beam and pair is the AND of the twelve
tiles' valid bits, and egress data is zero while its valid is low.

Settings and the swap
---------------------

Every core-side setting has a shadow and an active copy: the coarse delay per
subarray and beam, the tile coefficients a, a2 and a4 per subarray and beam,
and the combiner shift per beam. Software writes the shadows, then writes the
commit bit. From the commit until the swap has passed the combiner, the
shadows and the commit bit are locked. A write to one of them ends with
PSLVERR and changes nothing, so every stage loads the same set.

``sym_strobe`` is sampled at the south edge. A strobe sampled high on edge S
while a commit is pending swaps: the commit bit clears and the swap counter
counts on edge S + 1, and the lock is released on edge S + 25. A strobe with
no commit pending, including one that comes while an earlier swap is still
locked, does nothing.

The swap takes effect at one output group, g0, the same for every subarray
and beam. It is the first group whose beam 0 read address is captured on or
after edge S + 4:

    g0 = ceil((S - R - 4) / 2)

For group g0 and later, every setting is the new one. In detail:

- The delay line reads group g0 at the new word offset and selects the new
  window. The lower half of that window is the word read before under the old
  offset.
- In the tile, every product computed for a sample n >= 4 g0 (those in u[n],
  v[n], w[n] and y[n]) uses the new coefficients, including R(-a u[n0-1]),
  R(a2 v[n0-2]) and R(a4 y[n0-4]), where n0 = 4 g0, and every product computed
  for an earlier sample uses the old ones. Each product stage therefore
  switches by the sample that it computes for, not by the operand that it
  holds. The recursion's a4 multiplier first uses the new value in the w sum
  cycle of the flagged pair, which is one cycle before that pair's recursion
  sum. In that cycle it forms a4 y[n0-4] and a4 y[n0-3].
- The combiner uses the new shift from group g0.

The delay line marks the older pair of group g0 with a swap flag that travels
beside valid into the tile and on to the combiner. Beams 1 and 3 carry it one
cycle after beams 0 and 2, as they carry all their data.

Pipeline and latency
--------------------

The table counts the edges that capture a pair, from the ingress register to
the egress register, for the older pair of a word at zero coarse delay. The
newer pair enters one edge later and leaves one edge later.

.. list-table::
   :header-rows: 1

   * - stage
     - edges
     - register
   * - ingress
     - 1
     - west-edge register, zeroes invalid samples
   * - spine transport
     - 1
     - column register next to the delay line
   * - word assembly
     - 1
     - older pair held (the newer pair is written from the spine register)
   * - SRAM write
     - 1
     - macro write
   * - SRAM read
     - 1
     - macro read address (beams 1 and 3 one edge later)
   * - window
     - 1
     - four samples selected from the current and previous word
   * - pair
     - 1
     - older pair, then newer pair
   * - tile input
     - 1
     - ``dbf_tile`` input register
   * - sections u, v, w
     - 6
     - product in carry-save form, then sum, for each section
   * - recursion sum
     - 1
     - y, closing the two-register loop
   * - tile output
     - 1
     - saturation to 16 bits
   * - combiner
     - 5
     - capture, two adder levels, two adder levels, shift and saturation
       (with the clip bit in release 1.1), egress register
   * - total
     - 21
     - 22 for beams 1 and 3

Measured as edges from the port to the port, a pair sampled at edge E leaves
on edge E + 20 (beams 0 and 2) or E + 21 (beams 1 and 3). The limit is 25.
Group g of beam 0 leaves egress with its older pair on edge R + 24 + 2g, and
its newer pair on the edge after.

In release 1.1 the shift and saturation stage registers one saturation bit
per phase beside the shifted pair. The bit compares the sum S, ahead of the
rounding adder, with the limits of the active shift s. The rounded and
shifted sample overflows 16 bits exactly when S >= 2^(15+s) - h or
S < -2^(15+s) - h, so the bit is the combiner's saturation without the
adder's delay. The clip flags in the control unit take the bits, with the
pair's valid, on the edge that moves the pair into the egress register, so a
flag is set on the edge that its pair leaves on. The egress path itself is
unchanged.

Tile pipeline
~~~~~~~~~~~~~

Each phase's recursion closes over exactly two registers: the product of a4
and y[n-4] in carry-save form with the rounding constant folded in, and the
sum that adds w, resolves the carry and saturates. Every feed-forward section
takes two cycles the same way. Its product is registered in carry-save form
with the rounding constant folded in, and the sum cycle resolves it with a
3:2 stage, one adder and saturation. A resolved and rounded product does not
fit one cycle at the slow corner (about 730 ps), so no section registers one.

Counting edges from the tile input register (edge 0) for pair p: u product 1,
u sum 2, v product 3, v sum 4, w product 5, w sum 6, recursion sum 7 and
output register 8. The recursion product for pair p is registered on edge 6
from y of pair p - 2, which was registered on edge 5.

Each product stage keeps its own active coefficient, loaded from the shadow on
the edge that brings the flagged pair's operands into the registers that feed
its multiplier: the u stage on edge 0, the v stage on edge 2, the w stage on
edge 4 and the recursion stage on edge 5.

Clocks, resets and crossings
----------------------------

``clk`` (714 ps) and ``pclk`` (10 ns) are asynchronous. Every crossing is in
the control unit. A read or write from APB to a core-side register uses a
four-phase request and acknowledge, each with a two-flop synchronizer. Address
and data sit in a holding register with no reset, and the core side's read
data in a hold register with no reset that loads only on an accepted request.
When the APB side sees the core reset and the acknowledge together, PSLVERR
wins. After its own reset the core side waits to see the request low before
it accepts one.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n`` alone
     - the datapath, the fill counters and frame, every core-side setting,
       commit, lock and swap counter, the bridge's core side, the clip flags
       from release 1.1 and the strobe flag from release 2.1.1
     - 20 ns (two ``pclk`` periods)
   * - ``presetn`` alone
     - the APB side of the register file and bridge. No core-side register
       changes, the clip and strobe flags included
     - 30 ns (three ``pclk`` periods)

Both resets assert asynchronously and release through their own two-flop
synchronizers. The core reset is then retimed twice on its way to the units,
so units leave reset on edge R + 3. The APB side takes the control unit's
reset through a two-flop synchronizer on ``pclk``, and while it sees the core
in reset, on the edges that the interface gives (Arborg-DBF interface,
Errors), it ends every access to a core-side register with PSLVERR at once.
During an APB reset alone the datapath keeps running on its active settings.
``pready`` is low while the APB side is in reset, so an access that starts on
one of the first two ``pclk`` edges after ``presetn`` rises takes up to two
wait states more (Arborg-DBF interface, Registers) and then completes
normally.

Core registers use synchronous reset, since the ASAP7 scan flop has no
asynchronous reset. Clock gates sit on the configuration registers in the
tile and the control unit, and from release 2.0 on the registers and macro
clocks of the last section, each with its test enable on ``scan_en``. The core
reset is ORed into every gate's enable, so that the synchronous reset can
clear what the gate holds.

Scan
----

The tile has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``), declared in
its RTL. The top has sixteen. Chains 0 to 14 carry the core domain, each with
its share of tile chains and top registers, balanced within 10%. Chain 15
carries the ``pclk`` domain alone. No chain ends on a synchronizer's first
stage. ASAP7's scan flop has only QN, so every chain inverts at each stage.
From release 2.1 on, the spare registers of both levels are plain flops with
their clock and data tied low, so they are in no chain and on no clock tree.
Release 2.1.1 stitches the one spare register that it uses into a core
chain (Release 2.1.1: a strobe flag in metal).

Supply
------

The block has one supply, VDD and VSS, fed from the chip's bumps on M9 at the
top. The 3% of static drop allowed per rail is shared out as 0.5% for the
tile and 2.5% for the top, because the two add at the tile's pins. Drop analysis takes 3 mW for each SRAM macro. The top's grid and
its budget are in the top floorplan notes.

Release 1.1
-----------

Release 1.1 adds one core-side status register, CLIP at 0x014, with a sticky
flag per beam that the combiner's own saturation sets (Arborg-DBF interface,
Clip status), so that software can see which beams clip and raise their
shift. Nothing else in the function changes, and ID reads the same in both
releases. Software tells them apart by CLIP itself, whose read ends with
PSLVERR on release 1.0, because the change asks for no new identity.

- Only the top changes. The combiner registers the saturation bits, and the
  control unit holds the flags and decodes the new address on both sides of
  the bridge.
- The tile, its RTL and its ports are unchanged, and so are the top's ports.
- The thirteen new registers (two saturation bits per beam, four flags and
  the address decode) are scan flops. Each is stitched into the core chain
  nearest to it, and chains 0 to 14 stay within 10% of each other.
- Release 1.1 was built as an ECO on the routed release 1.0 top, with its RTL
  change as a patch, and signed off with a configuration of its own. From
  release 2.0 on, the CLIP register is part of the RTL, and both levels are
  laid out anew.

Release 2.0: clock gating
-------------------------

Release 2.0 has the function, ports, registers, clock and targets of release
1.1, and spends less power. Most of the power of release 1.1 went into clock
pins that toggle on cycles where nothing is loaded: the delay-line macros'
clocks, which the SRAM view charges on every edge, and the tile's product
registers while their coefficient is zero. Both now sit behind clock gates.
The run record of the power of release 1.1 gives the figures that each gate
answers.

Every gate is the wrapped ICG (``dbf_clock_gate``) with its test enable on
``scan_en``, so that every register and macro is clocked in scan shift. Where
a gate clocks registers, the core reset is ORed into its enable, as on the
configuration registers. The enables come from registers of the ungated clock.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enable (besides the reset)
   * - write clock, one a macro, in the SRAM wrapper
     - the macro's ``wclk``
     - the write enable of the delay line (edges R + 7 + 2k)
   * - read clock, one a macro, in the SRAM wrapper
     - the macro's ``rclk``
     - the read enable of the port, which is low in reset and for the reads
       that the fill forces to zero
   * - product registers, one a stage and beam in the tile
     - the sum, carry and low carry product registers of the stage's even
       and odd sections (u, v and w)
     - the stage's coefficient is not zero, or was not zero in the cycle
       before

A product stage with a zero coefficient computes the same product word for
every operand, because every Booth digit is zero and only the rounding and
sign constants remain. Each gated stage therefore decodes a zero flag from its
active Booth code and keeps a copy of that flag one edge later, on the
ungated clock and cleared by reset. The product registers load while either
is low, so the first edge with a zero coefficient still loads the constant
word, and from then on the registers already hold it. A swap to a non-zero
coefficient opens the gate on the edge after the new code loads, which is
the edge of the flagged sample's first product. The results of every section
are unchanged in every cycle. The recursion's product registers stay on the
free clock, so that both registers of the two-cycle loop hang on one clock
path.

After the fill each read port reads on every edge, so the read gates stop the
macro's read clock only in reset and during the fill. The macros still
receive their write and read enables, so a macro behind a closed gate sees
its enable low as well. The read data of a macro holds between reads, and the
window select ignores it while the fill forces a group to zero.

Clock plan
~~~~~~~~~~

The macro gates sit beside the macro's clock pins, behind one buffer that
hangs on the register tree of their delay line, four levels up from the
nearest register, so that the macro is still clocked ahead of the registers
that launch its inputs by about the delay of two buffers. Release 2.0 hung
the gates on the tree directly, three levels up, and release 2.1 put the
buffer ahead of them to cut the load on the register branches. A macro
clock pin loads 25 fF, so the gates are the kit's ICGx4. The write pins are timed on the gated write
clock and the read path on the gated read clock.

The window registers, the hold register and the active delays of the delay
lines load on every other cycle or only at a swap, and were planned behind
gates of their own as well. On the first layout with them, their branches
came up to 130 ps after the free registers of their column, and the top
missed setup by 83 ps at global route. The SRAM gates alone meet the top's
power goal, so those registers keep their enables on the free clock.

Costs
~~~~~

The gates add two cells a macro (48 at the top, which replace 24 clock
buffers) and 12 a tile, each product gate with a zero detect and an OR for
the reset. Each tile gains 12
flags, which are scan flops stitched into its chains by location like every
other flop. The tile's outline follows its new synthesis by the 68% rule. A
product gate saves power only while its coefficient is zero; with every
coefficient non-zero, the tile spends the gates' own power on top of
release 1.1's.

Release 2.1: spares and a metal revision
----------------------------------------

Release 2.1 has the function, ports, clocks and targets of release 2.0, and
adds what a late fix in metal alone needs: spare cells spread over both
levels and a revision register whose bits metal can change. Its power is
judged on a steered run, in which every all-pass section of every beam
works on live data, in place of the workload run.

Steered run
~~~~~~~~~~~

The workload run writes thirteen random coefficients among the 48 subarray
and beam pairs, so most sections keep a zero coefficient. The steered run
points four beams at four directions of a uniform linear array of the twelve
subarrays, as the radio does in operation.

- The subarrays stand at a spacing of c / 2.8 GHz (107.1 mm), so a plane wave
  from angle theta reaches subarray i exactly i sin(theta) samples after
  subarray 0. Beam b points at theta_b, and we write s_b = sin(theta_b).
- The delay of subarray i and beam b, in samples, is
  T = 60 b + 1.5 + max_j(j s_b) - i s_b. The common 60 b gives each beam its
  own range of coarse delays and leaves the beam's direction as it is.
- T is split into a coarse delay floor(T - 1.5) and a fractional delay D in
  [1.5, 2.5), and a = (1 - D) / (1 + D), the first-order Thiran all-pass of
  delay D. The code of a is round(512 a), and a2 and a4 follow from that code
  as software computes them: round(a^2 / 512) and round(a^4 / 2^27).
- In that range a lies between -0.43 and -0.2, so the codes of a lie in -219
  to -102, a2 in 20 to 94 and a4 in 1 to 17. No code is zero, and every
  section of every beam has a non-zero coefficient.

.. list-table::
   :header-rows: 1

   * - setting
     - beam 0
     - beam 1
     - beam 2
     - beam 3
   * - first direction (degrees)
     - -50
     - -15
     - 20
     - 55
   * - after the swap (degrees)
     - -44
     - -9
     - 26
     - 61
   * - coarse delays, first set
     - 0 to 8
     - 60 to 62
     - 120 to 123
     - 180 to 189
   * - shift
     - 2
     - 2
     - 2
     - 2

The input of subarray i is the sum of four tones, tone k arriving from
beam k's first direction, plus noise:

    x_i[n] = round(sum_k 400 cos(2 pi f_k (n - i s_k) + phi_k)) + e_i[n]

with f_k = 0.07, 0.13, 0.19 and 0.27 of the sample rate, fixed phases phi_k,
and e_i[n] uniform in -16 to 16. A sample peaks at 1,616, 2.1 dB under full
scale, and its RMS level of about 566 is 8.2 dB under that of a full-scale
sine. After the shift of 2, a beam's own tone adds up to 4,800 at the egress,
and the four tones and the noise together stay under 19,400, so nothing
saturates.

The run writes the first set, swaps, and runs until every beam carries the
new settings. It then writes the second set and swaps again, part-way
through the traffic, and checks every egress pair against the model
throughout. Once the second swap has reached the egress, it marks a steady
window of 1,000 cycles with the figures ``steered_from_ns`` and
``steered_to_ns``, and prints the throughput and latency figures of that
window as the workload run does. From release 2.1 on, sign-off's power and
drop are taken over that window at both levels.

Spare cells
~~~~~~~~~~~

Spare cells are placed after global placement, in clusters spread over the
whole placeable area of each level, so that a fix of about 20 gates and 4
registers finds spares of every kind it needs near the logic that it
changes. Every cluster holds the same mix:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - SDFHx1
     - 2
     - registers, two clusters give a fix its four. Scan flops, so that a fix can
       stitch them into a chain in metal
   * - NAND2x1, NOR2x1, INVx1
     - 3 each
     - general logic and polarity
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - and-or terms
   * - AO22x1
     - 1
     - a two-input multiplexer with one inverter, since the kit has no mux cell
   * - XOR2x2
     - 1
     - comparisons and parity (the kit's XOR2x1 is larger)
   * - BUFx2
     - 1
     - a repeater for a long new net
   * - TIEHIx1, TIELOx1
     - 1 each
     - constants for a changed input

A cluster is 17 gates and 2 registers, 2.22 um2, in the LVT flavour, and 2.26 um2 with its tie-off.
The xp cells stay out of the spares as they stay out of the rest of the layout, so a fix is
built from cells that the router reaches well. Its
spares' inputs are tied low by one further TIELOx1 of the cluster, which is
not a spare, and their outputs are open. The spare registers' clock, data,
scan input and scan enable are tied too, so they are on no clock tree and in
no scan chain, and the tree builder and the stitcher never see them. The
tie-off drives 40 pins, which is allowed, since neither Liberty nor the SDC
limits fanout. Every spare and tie-off is marked
dont_touch as soon as it is placed, so repair, the tree, the hold ECO and
fill keep it, and it is locked after the first legalization, so later
placement moves other cells round it.

- Tile: 24 clusters, a grid of 4 by 6 with one column at the centre of each
  beam's band, where the slice columns and their logic lie, and six rows at
  the centres of six equal parts of the core's height (19.2 um apart, the
  lowest 9.6 um above the core's south edge, by the configuration and
  control logic). A cluster that falls on a locked slice register is
  legalized into free sites beside it, so no slice register moves. The
  clusters take 54.2 um2, 1.5% of the tile's cells.
- Top: in the spine, a cluster level with the middle of each macro row, at
  each tile column's centre (the delay-line logic between the macros' pin
  edges) and at each channel's centre (between the backs of two columns'
  macros), 22 clusters. The ingress at the west end gets three more, in the
  two register bands and on the centre line. The east strip, which holds the
  combiner's last levels, the egress registers, the control unit and the APB
  pins, gets a grid of 3 by 7 clusters at the centres of equal parts of its
  width and of its height up to the keep-out (23.0 by 35.3 um). Together 46
  clusters, 104 um2, 1.4% of the top's own cells. No cluster stands in a
  channel between tiles or in the keep-out, whose blockages also bar the
  legalizer. The spine's register bands in front of the tile pins and its
  centre line, where the combiner runs east, are its most crowded edges at
  global route, so they hold no cluster apart from the ingress column.

The rule that the spare check applies to the routed database is that every
placed logic cell other than a spare (taps, fill and macros aside) has at
least 4 spare registers and 20 spare gates within 20 um in the tile and
within 40 um at the top. It also reports
the largest distance from any placed cell to a spare of each kind. On the
routed layouts of release 2.1 every cell meets the rule, and that distance is
10.8 um (NAND2x1) to 12.7 um (SDFHx1) in the tile and 26.6 um (NAND2x1, NOR2x1,
INVx1) to 27.2 um (AOI22x1) at the top. The
outlines count the spares: the tile's core is sized by the 68% rule with the
spares' area added to the netlist's, and the top's column pitch follows the
tile as before.

Revision register
~~~~~~~~~~~~~~~~~

REVISION (0x018, on the APB side) holds MAJOR, MINOR and METAL (Arborg-DBF
interface, Revision). Its 12 bits come from ``dbf_revision``, a wrapper that
instantiates one kit tie cell for each bit, TIEHIx1 for a 1 and TIELOx1 for a
0. The register file reads the tie outputs as it reads any other field.
Synthesis sees the tie cells as instances with unknown function, so it
propagates no constant through them and the read multiplexer keeps an input
for every bit.

The layout places each revision tie in the control unit and puts a tie of
the opposite polarity, marked as a spare, in the next site of the same row.
A bit is flipped by cutting its net from the one tie and joining it to the
other, in metal and vias alone. The revision ties and their nets are
dont_touch through every stage, so no repair merges, buffers or replaces
them. Release 2.1 reads 0x00000021, and a metal-only change on its base
raises METAL to 1.

Release 2.1.1: a strobe flag in metal
-------------------------------------

Release 2.1.1 adds STROBE, a sticky flag in CTRL bit 2 that every sampled
symbol strobe sets and a write of 1 clears (Arborg-DBF interface, Strobe
status), and raises REVISION to 0x00000121. Before it, a strobe that never
reaches the block shows only as a commit that stays pending, and software
with nothing to commit can't see strobes at all.

The change is made as a fix after the base masks are cut. The tile and
every base layer of the top are release 2.1's, and only metal and via shapes
of the top change. The RTL, testbench and model of release 2.1 stay in the
tree, so that make rebuilds release 2.1's top, and the change to them is a
patch that make applies to a copy. Release 2.1.1 is signed off with a
configuration of its own that freezes release 2.1's top.

Function
~~~~~~~~

The flag is one register in the core-side register file, next to the strobe
register, with a synchronous reset like its neighbours. Here rst_n is the
core reset as the units see it, high out of reset:

    strobe_flag <= rst_n ? (strobe_flag & ~clear) | strobe_sampled : 0
    clear = execute & access_write & select_ctrl & ~locked & access_strobe[0] & access_wdata[2]

It reads from the strobe register's output, so it rises one edge after the
strobe is sampled, with the swap. The CTRL read places it in bit 2, where
release 2.1 reads 0. Nothing else changes: the clear uses the terms of the
commit, so a refused CTRL write clears nothing, and the flag has no
effect on any other register.

Gates
~~~~~

The netlist change is built from spare cells of release 2.1 alone, and
listed gate by gate, with the nets of each pin, in the patch's gate list.
The spare register is an SDFHx1, which has no reset and only QN, so it holds
the flag, QN gives its inverse (F_N), and the reset acts through its D
logic. Most inputs come from registers' QN outputs, because the true
polarity of ``~locked`` and ``access_strobe[0]`` is routed above M4.

.. list-table::
   :header-rows: 1

   * - gate
     - spare
     - function
   * - write term
     - NOR2, NAND2, NOR2
     - t = select_ctrl & access_strobe[0] & execute & access_write & ~locked,
       from the two registers' QN, the commit's own execute & access_write
       and locked
   * - hold
     - AOI21
     - keep = ~((t & access_wdata[2]) | F_N), the flag less its clear
   * - strobe
     - INV
     - strobe_sampled from its register's QN
   * - next state
     - AO22
     - D = rst_n & keep | rst_n & strobe_sampled
   * - read select
     - NAND2, INV, NOR2, NAND2
     - execute & ~access_write & select_ctrl & ~select_coef, the response's
       own condition for a read, from select_ctrl's QN
   * - read flag
     - NOR2
     - r = that & F, from F_N
   * - read data
     - AO22
     - access_rdata[2]'s D becomes r & rst_n | old D & old D
   * - REVISION bit 8
     - TIEHI
     - the bit's net leaves its TIELO for the TIEHI in the next site
   * - flag
     - SDFHx1
     - strobe_flag, clock from a core tree leaf, in a core scan chain

That is twelve gates (four NOR2, three NAND2, an AOI21, two INV and two
AO22), one register and one revision tie, against the 17 gates and 2
registers of one cluster, so the fix takes spares from three clusters. The
read term carries the reset and the response's whole condition, because
release 2.1's D of ``access_rdata[2]`` clears in reset and holds when the
response does not update, and the new term must equal the RTL's next state
for every value of the registers, the unreachable ones included, since
sign-off's equivalence compares next states register by register. Each input is
taken from a net of the routed release 2.1 netlist that carries that
function already, the nearest one whose wiring stays on the layers below.

The control unit's registers lie in two groups 45 um apart: the decode,
select, access and lock registers at its west end, and the strobe register,
the core reset register and the write data of bit 2 at its east end, with
``access_rdata[2]`` between them. Select_ctrl's QN is a weak driver on the
read multiplexer's worst paths, and a first layout that drew it 56 um east
to a gate in the middle cluster took 88 ps off those paths. So the gates that
read the west group's nets sit in the cluster beside it, the strobe and
write-data gates beside the east group, and only new nets, driven by the
spares themselves, cross between them.

- Spares are picked by query, in the order of the list, each the nearest free
  spare of its kind to the centre of the drivers of its existing input nets.
  A gate with no such input takes the centre of the spares already picked on
  its nets. The flag comes first, at the centre of the drivers of every
  existing net that the list reads. The script frees only the tied inputs that a gate uses and
  records each spare used with the distance to its farthest load.
- The clock tap is an ungated leaf net of the ``clk`` tree
  (``clknet_leaf_*_clk_column_*``) within 20 um of the flag. Of these, the one
  is taken whose arrival at the slow corner lies nearest the mean arrival of
  the registers that the flag's new paths start or end at (the state,
  select, access, lock, commit and strobe registers, the core reset register
  and ``access_rdata[2]``). Adding one sink to a leaf moves its other sinks by
  about a picosecond.
- Scan: the flag is stitched into the core chain link (two adjacent stages)
  whose added wire is least, between those stages, with its scan enable on
  the nearest scan-enable buffer net that drives fewer than 24 pins. That chain
  grows by one stage, and the stages after the flag see the other polarity in
  shift. No core register is left outside the chains.
- The new paths run up to seven cells deep, from the state registers through
  the execute decode to the flag, and between registers up to 66 um apart
  (state at the west of the control unit, the strobe register at its east).
  Their setup and hold at both corners are taken from timing of the patched
  database and given in the release record. Hold fixes, if any are needed,
  use spare buffers or wire.

Layers
~~~~~~

The fix may change only V1, M2, V2, M3, V3 and M4. The nets that the patch
touches are routed on M2 to M4, where the control unit's short nets and
many of its leaf clock nets already lie, and reach the cells' M1 pins
through V1. The router draws the same M1 access to a pin that it drew in
release 2.1, so M1 keeps its shapes. No base layer, M1, M5 to M9, or any via
above V3 changes, and the supply layers M8 and M9 and their vias are never
written.
The layer comparison check reads release 2.1's GDS and release 2.1.1's and
fails if any other layer differs. Sign-off's frozen check holds M5 to M9 and
their vias on the DEF. It counts a via on both metals that it joins, so it
can't hold M1 while V1 changes, and the GDS comparison judges M1.

- The touched nets are those whose pins change: the freed spares' tie-off
  nets, the nets that gain a spare input, the new nets, ``access_rdata[2]``'s
  D, the chain link, the clock leaf and the scan-enable net, and the revision
  bit's net. The router rebuilds only these. Every other net keeps its
  wiring, held as a fixed obstacle while the touched nets are routed, and
  the patched DEF takes the new wiring of the touched nets alone.
- No net whose release 2.1 wiring reaches M5 or above is touched, since its
  old wiring would leave those layers. This holds for every touched net, the
  clock tap, scan-enable net and chain link included: their candidates are
  filtered by it, the gate list uses another net of the same function or
  register outputs, and the patch script fails if a touched net breaks it.

Release 3.0: a 1.50 GHz speed grade
-----------------------------------

Release 3.0 is the same block closed at a core clock of 0.666 ns (1.50 GHz),
for converters that run at 3.0 GS/s, two samples a cycle. Function, ports,
die, pins, keep-out, bumps and every limit of the specification stay as they
are. A part that meets 0.666 ns also meets the specification's 0.714 ns, so
one layout serves both grades. Release 2.1.1's STROBE flag is ordinary RTL
in release 3.0, and REVISION reads 0x00000030 (MAJOR 3, MINOR 0, METAL 0).
The spare clusters and revision ties stay as release 2.1 placed them.

The clock moves in the design descriptions, the functional constraints and
the flow of both levels. Setup uncertainty (21 ps), hold uncertainty (8 ps),
the 5% derates and the top's port delays keep their values in ps, so the port
paths lose the whole 48 ps. APB and scan shift stay at 10 ns. Each level's
sign-off configuration holds the core clock's period at 0.666 ns at most.

Budgets at 0.666 ns
~~~~~~~~~~~~~~~~~~~

A register-to-register stage keeps 666 - 21 ps of uncertainty, about 60 ps
of clock to QN and 30 ps of setup, or 555 ps, and 528 ps of logic and wire
once the 5% late derate is taken. At 0.714 ns that was 574 ps, so every
stage loses about 46 ps.

.. list-table::
   :header-rows: 1

   * - path
     - at 0.714 ns
     - at 0.666 ns
   * - ingress port to edge register (290 ps input delay)
     - 403
     - 355
   * - strobe port to its register (320 ps)
     - 373
     - 325
   * - egress and scan outputs, clock to port (360 ps output delay)
     - 333
     - 285
   * - SRAM read (240 ps derated) to the window register, for select and wire
     - 423
     - 375
   * - tile boundary, each side (40% of the period)
     - 285.6
     - 266.4
   * - tile boundary, skew and uncertainty between the sides
     - 142.8
     - 133.2

Port budgets count from the mean clock arrival at the registers. Sign-off
takes that mean over the top's own registers, and judges outputs by its own
rule, which counts the budget from the reference's arrival on the other edge.
The flat timing check took the mean over the tiles' registers and the macros
as well, 22 ps earlier at SS and 9 ps earlier at FF, and read outputs with
the timer's rule, 22 to 44 ps under sign-off's. In flat timing an output
therefore lost up to 66 ps of setup (``scan_out[1]``: +28.4 ps at sign-off,
-38.1 ps flat) and an input lost hold (4.9 ps on the ingress path that was
read at FF). A port path that touches no tile is the same path flat and in
sign-off's reading of the top, which judges it exactly. Flat timing is to
judge such port paths by sign-off's rule and reference, and keep judging
every path that crosses a tile boundary, and every path inside the tiles,
flat. That change to the flat check comes with the closure, with a case
that still fails on a port miss. The trial's flat figures were read with the
old rule.

Trial
~~~~~

Both levels were laid out at full size with release 2.1's floorplan and
settings and only the clock changed (Speed grade trial at 0.666 ns, in
runs/). The tile meets at +19.8 ps setup and +9.8 ps hold at sign-off. The
top misses setup by 23.7 ps at 28 endpoints and meets hold at +3.4 ps. Its
outputs pass sign-off's own check with +28.4 ps of setup and +50.6 ps of
hold. Flat timing misses setup by 38.1 ps, at a scan output, and hold by
1.8 ps at SS and 3.7 ps at FF against the +3 ps margin, at ingress ports.
SLVT stands at 9.0% in the tile and 13.5% at the top. Every failing register
lies in the spine near column 4, where the configuration bus, the combiner's
later levels and the ends of four scan chains stand.

Fixes by class
~~~~~~~~~~~~~~

The gap is to +10 ps in sign-off's reading. The gains are estimates from
the stages of each worst path.

.. list-table::
   :header-rows: 1

   * - class
     - trial
     - gap
     - cause
     - fix
     - expected gain
   * - configuration bus
     - -23.7, 7 endpoints
     - 34
     - the bus registers stand at column 4, 230 um from the west tiles, on a
       leaf 14 buffers deep (512 ps) against the tiles' early clock pins
       (238 ps)
     - the bus's 27 output registers on a leaf up to 40 ps earlier, which
       their inputs' +51.9 ps (read on the routed trial, worst from the
       bridge's ``access_strobe[0]``) allows while keeping +11.9; wider SLVT
       repeaters on the nets to columns 0 and 1. A copy nearer the west
       tiles would move the wire to the input stage and is not taken
     - 40 from the leaf, 10 to 20 from the repeaters
   * - combiner total sum
     - -20.1, 15 endpoints (41 under +10)
     - 30
     - 107 ps of buffers from the quarter sums, then 429 ps of adder (two 3:2
       levels and a carry network of AO and OA gates, half of them L and R
       cells at size x1 and below), with the capture clock 44.5 ps ahead of
       the launch
     - SLVT and larger sizes on the combiner's adders; in the RTL, the total
       as a 3:2 stage and a parallel-prefix adder of its own, as the tile's
       section sums are written
     - 40 from SLVT and sizes, 60 from the adder
   * - gather
     - -4.2, 3 endpoints
     - 14
     - the second quarter sum adds tiles 4 to 7, the east end of the north row
       with the west end of the south row, so tile 6's capture registers stand
       200 um from the tile
     - quarter sums by column pair: tiles 0, 1, 6, 7; 2, 3, 8, 9; 4, 5, 10,
       11 (the spine's order), and capture registers held within 30 um of
       their tile's pins. The west quarter sum stands about 100 um east of
       its tiles, toward the total, so that the 217 um from tiles 0 and 6 to
       the total is shared between the quarter and total stages
     - 60 on the gather, 30 on the quarter sums
   * - scan outputs in function mode
     - -17.1 by the timer at 3 endpoints, +28.4 at sign-off; flat -38.1
     - none at sign-off; 48 flat by the old rule
     - the timer's output rule and the earlier flat reference
     - no change in the layout; flat timing to judge these paths, which
       touch no tile, by sign-off's rule
     - 66 in flat
   * - scan inputs in function mode
     - +3.5, 1 endpoint
     - 7
     - a chain starts on a capture register in the spine
     - each core chain starts on a control-unit register at the spine's south
       edge, above its pin, with delay cells where hold at FF falls under +3
       (the shorter path leaves 100 ps or more of setup for them)
     - 30
   * - ingress ports
     - +0.6, 3 under +10; flat hold -0.7 at FF, +1.2 at SS
     - 10 setup, 4 hold
     - the edge registers of columns 4 and 5 stand beside their delay line,
       270 um from the west pins, behind 262 ps of buffered wire
     - SLVT and wider repeaters on those nets, and hold delay cells on the
       bits of columns 2 and 3 that are short in flat timing, only where
       their setup keeps +40 ps
     - 40 setup, 10 hold
   * - egress ports
     - +28.4 or more at sign-off, output hold +50.6 at FF
     - none
     - the registers stand at the pins
     - none
     -

The tile needs no fix at 0.666 ns. Its recursion keeps +30.0 ps in the
product cycle and +19.6 ps in the sum cycle, the section sums +18.7 ps.
SLVT in the tile goes only to cells whose swap keeps hold at FF at +10 ps
or more, since flat timing reads hold inside a block up to 6 ps worse than
the block alone, and the class reading differs from sign-off by up to 1 ps.

SRAM reads (+36.5 ps), the window select to the tiles (+104.5 ps) and the
strobe (+131.4 ps) keep their margin and are left as they are.

Cycle behaviour
~~~~~~~~~~~~~~~

Release 3.0 moves no cycle at any port or register that the testbench
reads. We weighed three changes that would:

- A pipeline stage in the combiner (latency 21 to 22 cycles port to port on
  beams 1 and 3, against 25). It would cover the combiner, but the combiner
  already has 106 ps to spare before its egress registers and the fixes above
  gain more than its 30 ps gap, so a stage would add 41 to 110 registers a
  beam, by where it sits, for nothing.
- A register stage on the configuration bus, which would write the tile
  shadows one cycle later and return read data two cycles later, so that an
  APB access could end a ``pclk`` cycle later. The earlier leaf closes the
  bus without it.
- Sampling the strobe a cycle later, or moving the swap or lock edges. The
  strobe has +131.4 ps, and no swap path fails.

The fixes change logic only inside a stage (the quarter-sum grouping and the
adder's structure) or the layout (placement, clock, threshold, the scan
order). The quarter sums and the total are exact integer sums, so grouping the
tiles by column changes no egress sample. Every port, every register that the
testbench or the four-state bench reads, the latency of 20 and 21 cycles port
to port, the swap and the strobe keep their cycles, and the testbench and the
model stay as they are. Only the first stage of each core scan chain changes.
In function mode ``scan_out`` shows the last stage of its chain, which the
layout's stitch order sets, so the interface leaves its value unspecified
there and no bench reads it.

Budgets of the closure
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - trial
   * - setup, each level and flat, both modes
     - +10 ps at least
     - tile +19.8, top -23.7, flat -38.1
   * - hold, each level and flat, both modes and corners
     - +3 ps at least
     - tile +9.8, top +3.4, flat +1.2 at SS and -0.7 at FF
   * - power on the steered run at TT, tile
     - 23.1 mW (release 2.1's 20.52 mW times 714/666, plus 5%)
     - 22.59 mW
   * - power on the steered run at TT, top
     - 588 mW (521.8 mW times 714/666, plus 5%, is 587.4 mW)
     - 560.4 mW (estimate)
   * - static drop, tile and top
     - 0.5% and 2.5% (release 2.1's 0.20% and 1.91% scale to about 0.21% and
       2.05%)
     - 0.199% and 2.09% on VDD (estimate at the top)
   * - SLVT share, each level
     - 35% at most
     - 9.0%, 13.5%
   * - tile outline, 1:2.5 at 68% of the synthesized cells and spares
     - 5,650 um2 (a core of 45.38 um, or 3,501 um2 of cells)
     - 47.304 x 118.26 um, 5,594 um2, from 3,442 um2 of cells
   * - top die, keep-out, channels, pin sides, bumps
     - release 2.1's
     - release 2.1's

The tile's outline leaves 59 um2 of synthesized cells, or 1.7%, before the
68% rule passes the specification's 5,650 um2. The 3,442 um2 is the trial's
synthesis at 0.666 ns, read by its floorplan. Fixes in the tile therefore
swap thresholds rather than sizes, since an SLVT cell has the footprint of
its LVT or RVT twin.

SLVT leaks more than the other flavours. Dynamic power scales with the
clock, 7.2% up, and the 5% above that is what leakage and repair may add,
about 1.1 mW in a tile and 28 mW at the top. The trial's whole runs used
0.6 mW of it in the tile and 1 mW at the top. The top's drop leaves 0.41
points of its 2.5% share.

Closure as built
~~~~~~~~~~~~~~~~

The closure took the classes above at their causes, with three departures
from the fixes as first planned. The run record is "Release 3.0 closure at
0.666 ns" in runs/.

- Configuration bus. The address, data and write registers (15) hang on a
  leaf of their own, driven from the ancestor of their column tree that
  clocks them about 40 ps ahead of the tree. The twelve valid registers
  stand beside their own tiles and stay on the tree, since on one leaf with
  the others their clock pins reached 184 ps of slew at TT.
- Combiner. The total is one 3:2 row and a Kogge-Stone adder of its own, and
  the quarter sums add the tiles by column pair. Holding the capture
  registers within a few microns of their tile's pins was tried and not
  taken: it moved the gather's wire into the quarter-sum stage, and after the
  tree the top read -102.2 ps at 156 endpoints, against -31.6 ps at 21 with
  the registers where placement puts them.
- Ingress. The edge registers are placed beside their ports and locked for
  the timing-driven placement, as the ingress is drawn, in place of SLVT and
  wider repeaters on the far columns' wires. The spine stage then carries the
  data east with a whole cycle. The first layout left one port path at
  +7.4 ps behind hold padding that it did not need at FF, so the routed
  top's ECO round swaps the cells of paths under +12 ps at SS to their SLVT
  twins before it pads hold.
- Scan inputs. Each core chain starts on the flop with a reset nearest its
  scan input. The last stages stay where the stitch order puts them.
- Flat timing. Port paths that touch no tile are timed with the tiles as
  their views and the reference over the top's own registers, and outputs
  count their budget from the reference's late arrival for setup and its
  early arrival for hold, with no reconvergence credit, as sign-off reads
  them. Paths that cross a tile boundary and paths inside the tiles stay flat.
  The summary gives the old rule's figure beside the new one, and a case with
  an egress budget overrun must fail.
- Clock tree. A clock gate's branch is hung by trying each net up its column
  tree with the gate on it and the wires estimated again, so that the gate's
  own wire, its input slew and its load count.
- Tile. Hold is repaired to +11 ps in the flow (the +10 ps floor of SLVT
  swaps and 1 ps for the flow's reading). LVT cells whose output keeps
  twice the 25 ps recovery margin on global routes go back to RVT where they
  keep that margin, since the power budget leaves the tile about 0.5 mW. The
  spare grid reaches the core's corners with no margin, so the places short
  of the spare rule are blocked once the spares are locked (13 places of
  0.54 um).

Against the budgets of the closure, the release layouts give +23.4 and +11.4 ps in the tile
and +15.0 and +3.7 ps at the top at sign-off, flat timing +22.8 ps of setup (+15.0 ps on port
paths) and +4.6 ps of hold, 22.91 and 562.6 mW, drops of 0.187% and 2.12%, and SLVT shares of
8.5% and 12.0%. Read at 0.714 ns, the same layouts give +60.1 and +63.0 ps of setup.

Two-beam derivative
-------------------

The two-beam derivative is the same block built with ``NUM_BEAMS`` = 2, for a
radio unit that forms two beams per polarization. It is a configuration of
the one design, so the RTL, model, testbench, constraints and flow library are
shared, and it is full size for its configuration, with twelve subarrays,
twelve tiles and twelve macros. It runs at release 3.0's core clock of
0.666 ns and is rated at the specification's 0.714 ns on the same layouts.
Each beam's function, the formats, the swap, the latency and the clocks,
resets and crossings are those of the sections above.

Configuration
~~~~~~~~~~~~~

- Defining ``DBF_TWO_BEAMS`` sets ``NUM_BEAMS`` to 2 in the package. The tile
  is then hardened as ``dbf_b2_tile`` (twelve copies, ``u_tile_0`` to
  ``u_tile_11``) and the top as ``dbf_b2_top``, so the views of both
  configurations can stand side by side.
- Each delay line has one 1R1W 64 x 64 macro (``gen_port[0]``), which serves
  beams 0 and 1 as macro 0 does in four beams. Its read port alternates
  between the two beams, so the addressing, fill, window and valid rules of
  the section Delay line hold as written.
- The egress narrows to ``egress_data[63:0]`` and ``egress_valid[1:0]``, and
  the tile's beam buses to two beams. Every other port of the top is
  unchanged.
- The register map keeps its four-beam layout. ID reads 0x0DBF0102 and
  REVISION 0x00000031 (release 3.1, the derivative's first), and what
  the fields of beams 2 and 3 do is given in the interface notes
  (Arborg-DBF interface, Two-beam derivative).
- The steered run takes the first two beams of its table, each with its own
  tone, direction, delays and shift.
- Make selects the configuration with ``BEAMS=2``. That chooses the levels'
  names, the definition, the build folders and the sign-off configurations
  ``signoff/dbf_b2_tile.toml`` and ``signoff/dbf_b2_top.toml``, which hold
  the specification's limits for the derivative. The constraint files are
  the four-beam files. Without the variable make builds ``dbf_tile`` and
  ``dbf_top``, whose netlists, layouts and DEFs do not change.

The flow computes the tile's outline, pins and slice plan from its netlist,
and the top's columns from the tile's view, as it does for four beams. Only
these settings differ by configuration:

.. list-table::
   :header-rows: 1

   * - setting
     - four beams
     - two beams
   * - tile spare grid (columns by rows)
     - 4 x 6
     - 2 x 7
   * - rows a slice word is staggered over
     - 6
     - 4
   * - top die (um)
     - 397.872 x 318.06
     - 293.76 x 234.9
   * - macro rows in the spine
     - 2
     - 1
   * - ingress pins, least distance on one layer
     - 0.5 um
     - 0.384 um
   * - spare clusters of the top's ingress
     - 3
     - 2
   * - spare grid of the top's east strip
     - 3 x 7
     - 4 x 5
   * - delay-line macros
     - 24
     - 12

Tile outline
~~~~~~~~~~~~

The first synthesis of the two-beam tile at 0.666 ns gives 10,298 cells, 1,768
of them registers, in 1,577.6 um2 (four beams: 20,468 cells, 3,526 registers,
3,130.7 um2). We size the outline from it as the floorplan script does, with
cell areas from the kit's LEFs.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - synthesized cells
     - 1,577.6 um2
   * - scan twins, 1,768 flops at 0.0729 um2 each (DFFHQNx1 and x2 to SDFHx1
       and x2)
     - 128.9 um2
   * - spares, 14 clusters at 2.26 um2 with their tie-offs
     - 31.6 um2
   * - cells to place
     - 1,738.1 um2
   * - core at 68%
     - 2,556.0 um2
   * - core width, sqrt(2,556.0 / 2.5) = 31.975 um rounded up to four sites
     - 32.184 um
   * - die, with 1.08 um of margin on each side and 1:2.5 exactly
     - 34.344 x 85.86 um, 2,948.8 um2
   * - core height, in row pairs
     - 154 pairs, 308 rows, 83.16 um
   * - utilization of the rows
     - 64.9%

The margins would leave room for 155 row pairs, since (85.86 - 2.16) / 0.54
is 155. The script takes the floor of that quotient, which falls just under
155 in floating point, so it gets 154 pairs and the core ends 1.62 um below
the die's north edge. The four-beam quotient, 215, came out whole.

The width sits 0.8 um2 of cells above a step of four sites. A final netlist
whose cells to place come to 0.8 um2 less gives a core 31.968 um wide and a
die of 34.128 by 85.32 um. The top's floorplan computes its die, columns,
pins and bumps from the tile's view, so every top coordinate follows such a
change (a 292.464 by 233.82 um die with 1.728 um channels for that tile).

The spare grid has one column at the centre of each beam's band and seven
rows at the centres of seven equal parts of the core's height, 11.88 um
apart, the lowest 5.94 um above the core's south edge. The anchors are at
x = 9.126 and 25.218 um and y = 7.02 + 11.88 k um (k = 0 to 6) on the die.
No point of the core is more than 19.55 um from its second nearest anchor
(the north-west corner), against 19.50 um for the four-beam grid, so the
blocking step of release 3.0 (Closure as built) handles the corners as it
does there, on about 40% more corner area (1.78 against 1.24 um2 beyond
19 um). Six rows would leave the corners 22 um from a second cluster and
about 42 um2 short of the rule. Eight rows would reach 17.55 um, but the
spares would be 2.0% of the tile's cells, against 1.7% with seven.

The 157 signal pins stand on the south edge, as in four beams. Each beam has
60 (``in_data`` 24, ``in_valid``, ``in_swap``, ``out_data`` 32, ``out_valid``,
``out_swap``), and the control group 37 (``clk``, ``rst_n``, ``scan_en``,
``cfg_valid``, ``cfg_write``, ``cfg_addr`` 4, ``cfg_wdata`` 10, ``cfg_rdata``
10, ``scan_in`` 4, ``scan_out`` 4). They are spread over the core's width at
32.184 / 157 = 0.205 um, alternating between M5 and M3, so pins on one layer
stand 0.41 um apart. The abstract has 159 pins with the supply.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
     - x of the first and last pin (um)
   * - beam 0
     - 60
     - 1.164 to 13.293
   * - control, west
     - 18
     - 13.5 to 16.965
   * - ``clk``, on M5 at the track nearest the die's centre (17.172 um)
     - 1
     - 17.148
   * - control, east
     - 18
     - 17.361 to 20.844
   * - beam 1
     - 60
     - 21.069 to 33.18

Each beam's pins lie under its own band (1.08 to 17.172 um and 17.172 to
33.264 um). The M5 straps of the tile's grid keep their width and pitch, which
gives 11 pairs in place of 15.

A beam's band is 16.092 um wide and holds the 29 slice columns at 0.555 um.
We stagger each word over four rows rather than six, so that flops in one row
stand 2.22 um apart, near the four-beam tile's 2.34 um, and a word
takes 1.08 um. A row of a full word then holds columns 0, 4 and so on to 28,
which span 16.89 um with the flop's width and so overrun the band by 0.8 um.
The slice plan's site search moves such a flop along its row to the nearest
free site, so at a band's east edge a few flops stand some sites from their
nominal column. The plan lists the site that the search gives, and the slice
check holds the routed tile to that site. The 42 words of a beam then take 168 of the 308 rows and leave
140 rows for the logic between stages, 12.6 rows a unit. The stages start on
rows 2, 34, 74, 106, 146, 182, 222, 232, 284 and 295, from the input to the
output. At six rows a word the words would take 252 rows and leave about 5
rows a unit, so the product logic would have to spread into the word rows. The
slice check's 2 um applies as in four beams.

The four chains hold 442 flops each. The port budgets are those of the same
constraints, 40% of the period on each side of the boundary: 266.4 ps late at
0.666 ns (285.6 ps at 0.714 ns), 20 ps early on the inputs and -10 ps early on
the outputs, a ``BUFx2_ASAP7_75t_L`` on every input and 5 fF on every output.

Top outline and spine
~~~~~~~~~~~~~~~~~~~~~

The data flow is the four-beam block's, so the arrangement is too. Samples
enter at the west edge, the macros and the delay-line logic stand in a
horizontal spine between the tile rows, the tiles face the spine from two
rows of six, the capture registers stand in front of the tile pins, the
column-pair sums and the total run east along the spine, and the egress
registers stand at the east edge. The north row (R0) holds subarrays 0 to 5
and the south row (MX) subarrays 6 to 11, so column c holds c and c + 6. The
floorplan of the top (Arborg-DBF floorplan of the top, Two-beam derivative)
gives the coordinates. What the smaller die changes is this:

- The keep-out does not shrink with the tiles. The north row must end west of
  it, so the die is about 78 um wider than the tile rows, and the keep-out
  takes 24% of the die's width, 30% of its height and 7.1% of its area
  (18%, 22% and 3.9% in four beams).
- With one macro a subarray the twelve macros stand in a single row on the
  spine's centre line, two to a column with their pin edges facing each other
  16.544 um apart, and each macro's read data leave at the end nearest its own
  tile. A macro row with a 9.5 um band on each side needs 47 um. Column 0's
  west macro stands 5.4 um farther in, so that the ingress edge registers of
  the 146 pins that face it have rows beside their ports.
- The 300 ingress pins set the spine instead. Split over M4 and M6 at
  0.384 um (eight M4 or six M6 tracks), they need 57.6 um and 1 um at each
  end, so the spine is 59.94 um tall (78.3 um in four beams).
- Height: 2 x 85.86 + 2 x 1.62 + 59.6 = 234.56 um, rounded up to two rows,
  234.9 um. Width: 1.25 x 234.9 rounded up to the tiles' step of 0.432 um,
  293.76 um. The die is 1.2506:1 and 69,004 um2, 55% of the four-beam die.
- Columns stand 35.856 um apart, the widest pitch on the step that keeps the
  core's M7 straps 0.1 um clear of every tile edge, so the channels are
  1.512 um and hold no logic. The tile rows end 7.976 um west of the keep-out.
- The strip east of the tiles, 72.6 by 163.8 um under the keep-out, holds the
  combiner's last levels, the egress registers at the spine's east end and the
  control unit by the APB pins. The combiner's total stays on the spine, so the
  gather from the westmost tiles is about 200 um, against the 217 um that
  release 3.0 closed.

The pins keep their edges. The ingress stands on the west edge across the
spine (y 89.36 to 146.94 um), the egress on the east edge within the spine's
height, the 125 APB, strobe, reset and scan pins on the south edge under the
strip, and ``clk`` on M7 at the foot of the channel between columns 2 and 3,
on the track beside the core's M7 strap that stands over that channel.

The spares keep release 2.1's rule of four registers and twenty gates within
40 um of every cell at the top: a cluster between the pin edges at each
column's centre, one in each band at each channel's centre, two at the west
end for the ingress, and a grid of 4 by 5 in the strip, 38 clusters in all.
The revision ties stand in the control unit as in four beams.

Clock tree
~~~~~~~~~~

The clock structure is release 3.0's. The top has one core tree. Its root
stands on the spine's centre line above the clock pin, at the centre of the
tile array (the pin at x = 108.432 um). The trunk runs along the centre line, which is
now the macro row, so its buffers stand between the macros' pin edges or in
the nearest band, with a tap at each column and one in the strip. The tiles' clock pins are fed
earlier by the tile's insertion delay, taken from its timing view.

- Each macro's ``rclk`` and ``wclk`` gates (ICGx4) stand at its clock pins
  behind one pad buffer, hung four levels up the tree from the nearest
  register of its delay line. There are 24 such gates in place of 48.
- The configuration bus's 15 address, data and write registers hang on an
  early leaf about 40 ps at SS ahead of the mean of the tree's registers. The
  twelve valid registers stay on the tree beside their tiles.
- The 13 register gates (twelve delay shadows and the shift) are hung by
  trying each net up their column's tree, as SLVT cells.
- Pad buffers ahead of the taps bring each tap's mean register arrival to
  within 1.25 pads of the latest at SS.

The tile keeps one tree from its ``clk`` pin at the south edge's centre. It
has 20 clock gates, half the four-beam tile's 40: six on the configuration
registers, eight on the active coefficients and six on the product registers.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the four-beam grid, with the same layers, widths and pitches at
both levels and M8 and M9 for supply alone. The script's rule for the top's
M7 straps takes the widest gap between the tile edges modulo 5.4 um, which is
1.512 um here, so the straps stand centred 5.292 um into the core, 0.484 um
clear of the tile edges.

The bumps follow the four-beam rule, a 50 um grid for each rail with 16 um
pads, VDD a quarter pitch west and south of the die's centre and VSS half a
pitch further, with the bumps whose pad would overlap the keep-out left out.
The derivative's die holds 22 VDD and 23 VSS bumps, against 44 and 47 in four
beams. The top draws about half the current on about half the bumps, so a
bump carries about the four-beam current (286 mW on 45 bumps against 562.6 mW
on 91, 1.03 times), and the drop should come out near the four-beam 2.12%.
The floorplan writes the bump file, of which the flow keeps a copy for
sign-off.

Budgets
~~~~~~~

Placed cells are counted as sign-off counts them, taps and fill aside and the
spares in. We scale the first synthesis by release 3.0's ratio of placed to
synthesized cells at each level, 21,946 to 20,468 in the tile and 53,515 to
38,560 at the top with the spares apart, and add the derivative's own spares.

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - expected
     - basis
   * - placed cells, tile
     - 12,000 (the specification's ceiling is 24,000)
     - about 11,300
     - 10,298 x 1.072, and 280 spare cells
   * - placed cells, top
     - 32,000 (the specification's ceiling is 64,000)
     - about 30,800
     - 21,635 x 1.388, and 792 spare cells with the revision spares
   * - tile die, 1:2.5 at 68%
     - 34.344 x 85.86 um, 2,948.8 um2
     - cell area about 1,815 um2 placed, 68% of the rows
     - release 3.0's routed tile has 4.5% more cell area than its floorplan
       counts
   * - top die, 1.25:1
     - 293.76 x 234.9 um, 69,004 um2
     - own cells about 4,400 um2
     - release 3.0's ratio of routed to synthesized cell area, 1.34
   * - spares, share of cell area
     - at most 2%
     - tile 1.7%, top 2.0%
     - 31.6 and 86 um2
   * - power on the steered run at TT, tile
     - 11.6 mW
     - 11.5 mW
     - 22.91 mW x 10,298 / 20,468
   * - power on the steered run at TT, top
     - 294 mW
     - 286 mW
     - tiles 346.9 mW at the top x 0.503, macros 12 x 6.25 mW, own cells
       65.6 mW x 21,635 / 38,560
   * - static drop, tile
     - 0.5%
     - 0.18%
     - 0.187% scaled by the power density, 3.9 against 4.1 mW per 1,000 um2
       of die
   * - static drop, top
     - 2.5%
     - about 2.2%
     - 2.12% x 1.03 for the current a bump
   * - latency
     - 25 cycles port to port
     - 20 and 21 cycles port to port (beams 0 and 1)
     - Pipeline and latency, unchanged
   * - throughput
     - 2 samples per beam and cycle
     - 2
     - unchanged
   * - tile boundary, each side
     - 266.4 ps (40% of 0.666 ns)
     - as release 3.0
     - the same constraints
   * - SLVT, each level
     - 35% at most
     - about 9% and 12%
     - release 3.0's 8.5% and 12.0%

The macros keep their activity, since each macro is still read on every
cycle and written on every other, so their power does not halve with the
beams. The tile's power has 0.1 mW of margin, so the LVT-to-RVT recovery of
release 3.0 stays in its flow. The expected figures are estimates until the
derivative's own runs give them.

The top's chains 0 to 14 carry the 48 tile chains of 442 flops and about
5,970 core flops of the top, about 1,810 stages each, and chain 15 the
``pclk`` domain alone, as in four beams.
