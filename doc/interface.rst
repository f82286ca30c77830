Arborg-DBF interface
====================

These notes give what is seen at the ports and registers of ``dbf_top`` and of
its hardened tile ``dbf_tile``, and of the two-beam derivative ``dbf_b2_top``
with its tile ``dbf_b2_tile`` (Two-beam derivative). Times are counted in
``clk`` edges as in the design plan (Arborg-DBF design plan, Numbering),
where edge R is the first edge at which the core reset synchronizer samples
``rst_n`` high.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 666 ps (1.50 GHz) from release 3.0, 714 ps before
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ingress_data``
     - in
     - 288
     - ``clk``
     - west
     - subarray i in bits 24i+23..24i, older sample in the low 12 bits
   * - ``ingress_valid``
     - in
     - 12
     - ``clk``
     - west
     - one per subarray, for its pair
   * - ``egress_data``
     - out
     - 32 x ``NUM_BEAMS``
     - ``clk``
     - east
     - beam b in bits 32b+31..32b, older sample in the low 16 bits
   * - ``egress_valid``
     - out
     - ``NUM_BEAMS``
     - ``clk``
     - east
     - one per beam, for its pair
   * - ``sym_strobe``
     - in
     - 1
     - ``clk``
     - south
     - symbol-boundary strobe
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 10 ns, may stop between transfers
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``,
       ``pprot``
     - in
     - 12, 1, 1, 1, 32, 4, 3
     - ``pclk``
     - south
     - APB4 requester signals
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - south
     - APB4 completer signals
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - scan shift enable, low in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``clk``
     - south
     - scan chains. Chain 15 carries the ``pclk`` domain. In function mode
       ``scan_out`` shows the last stage of its chain, which the layout's
       stitch order sets, so its value there is not specified

Ingress samples are accepted on every edge from R + 4 on. There is no
back-pressure. A sample whose valid is low is taken as zero. ``sym_strobe``
is a level sampled on every edge, and is ignored while the core is in reset.
Egress data and valid change only on ``clk`` edges, and data is zero while
its valid is low. From the second ``clk`` edge after ``rst_n`` falls, at the
latest, ``egress_valid`` is low and ``egress_data`` zero.

Tile ports
----------

The tile's reset is synchronous to ``clk``. Beam b's bits sit at the same
offsets as at the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_data``
     - in
     - 24 x ``NUM_BEAMS``
     - beam b's window pair in bits 24b+23..24b, older sample low
   * - ``in_valid``
     - in
     - ``NUM_BEAMS``
     - pair valid per beam
   * - ``in_swap``
     - in
     - ``NUM_BEAMS``
     - swap flag per beam, high with the older pair of the first group that
       uses the new settings
   * - ``cfg_valid``
     - in
     - 1
     - configuration access in this cycle
   * - ``cfg_write``
     - in
     - 1
     - write when high, read when low
   * - ``cfg_addr``
     - in
     - 4
     - beam in bits 3:2, coefficient in bits 1:0 (0 a, 1 a2, 2 a4)
   * - ``cfg_wdata``
     - in
     - 10
     - coefficient code
   * - ``cfg_rdata``
     - out
     - 10
     - shadow code of the last read, from the edge after it
   * - ``out_data``
     - out
     - 32 x ``NUM_BEAMS``
     - beam b's output pair in bits 32b+31..32b, older sample low
   * - ``out_valid``
     - out
     - ``NUM_BEAMS``
     - output pair valid per beam
   * - ``out_swap``
     - out
     - ``NUM_BEAMS``
     - swap flag, eight edges after it entered
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan enable and four chains

A tile output pair leaves eight edges after its input pair was captured. A
configuration write to coefficient code 3, or to a beam at or above
``NUM_BEAMS``, changes nothing, and a read of one returns zero. The tile
checks no code: the register file refuses illegal ones before they reach it.

Registers
---------

The register file is an APB4 completer with a 12-bit byte address. Registers
are 32 bits wide and word aligned. ID, STATUS and REVISION live on the APB side and
answer with no wait state. Every other register lives on the core side and is
reached through the bridge. A core-side access that the core side serves ends
after four wait states at the rated clocks. An access that starts on one of
the first two ``pclk`` edges after ``presetn`` rises can take up to two wait
states more than given here.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - side
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - APB
     - RO
     - 31:8 0x0DBF01, 7:0 ``NUM_BEAMS``
     - 0x0DBF0104, 0x0DBF0102 in the derivative
   * - 0x004
     - STATUS
     - APB
     - RO
     - 0 CORE_RESET, high while the APB side sees the core in reset
     - bit 0 follows the core reset, not ``presetn``
   * - 0x008
     - CTRL
     - core
     - RW
     - 0 COMMIT (write 1 to commit, reads 1 while pending), 1 LOCKED (RO),
       2 STROBE (write 1 to clear, added in release 2.1.1)
     - 0x00000000
   * - 0x00C
     - SWAP_COUNT
     - core
     - RO
     - 15:0 swaps since the core reset, wrapping
     - 0x00000000
   * - 0x010
     - SHIFT
     - core
     - RW
     - 8b+2..8b shift of beam b, 0 to 4
     - 0x00000000
   * - 0x014
     - CLIP
     - core
     - RW1C
     - b clip flag of beam b, added in release 1.1
     - 0x00000000
   * - 0x018
     - REVISION
     - APB
     - RO
     - 3:0 MINOR and 7:4 MAJOR of the base-layer release, 11:8 METAL, added in release 2.1
     - 0x00000030, 0x00000031 in the derivative
   * - 0x100 + 4i
     - DELAY_i
     - core
     - RW
     - 8b+7..8b coarse delay of subarray i (0 to 11) and beam b, 0 to 240
     - 0x00000000
   * - 0x200 + 64i + 16b + 4k
     - COEF_i_b_k
     - core
     - RW
     - 9:0 code of subarray i, beam b, coefficient k (0 a, 1 a2, 2 a4)
     - 0x00000000

Reads of a setting return its shadow copy. Bits that no field names read as
zero, and so do the fields of beams at or above ``NUM_BEAMS``, whose writes
are ignored. Writes honour ``pstrb`` byte by byte. The legality checks below
apply to the value that the register would hold after the write. ``pprot`` is
ignored.

Clip status
~~~~~~~~~~~

CLIP holds one sticky flag per beam, set when the combiner saturates either
sample of a valid egress pair of that beam. A sample saturates when its value
after the shift and rounding is above 32767 or below -32768. A value of
exactly 32767 or -32768 is not a clip, and a pair whose valid is low sets no
flag.

A clipped pair sets its flag on the edge that puts it on ``egress_data`` with
``egress_valid`` high, so every read served on a later edge returns it. The older pair
of output group g reaches egress on edge R + 24 + 2g on beams 0 and 2 and on
edge R + 25 + 2g on beams 1 and 3 (Arborg-DBF design plan, Pipeline and
latency), and the newer pair one edge later. A read samples the flags on the
core edge at which the core side serves it, and returns them as they stood
before that edge, as every core-side read does.

A write with ``pstrb[0]`` set clears, on the edge at which the core side
serves it, every flag whose bit in ``pwdata`` is 1 (write 1 to clear), and
leaves the others. A write with ``pstrb[0]`` low changes nothing. Every value
is legal, so a CLIP write ends OKAY unless the APB side sees the core in
reset (Errors). Software is expected to write back the value that it read, so
that it clears only the flags that it saw.

The core reset alone clears every flag. The combiner's saturation bits count
only with a valid pair, which the core reset clears. The APB reset alone leaves the flags as they are. After a core
reset in mid-traffic the flags read 0 until a pair that reaches egress after
the units leave reset clips.

Strobe status
~~~~~~~~~~~~~

STROBE (CTRL bit 2) is a sticky flag that shows that the core has sampled a
symbol strobe, so that software can see strobes even while it has nothing to
commit. A strobe sampled high on edge S (Arborg-DBF design plan, Settings and
the swap) sets STROBE on edge S + 1, whether a commit is pending or not. A
strobe that swaps therefore sets STROBE on the edge at which COMMIT clears and
SWAP_COUNT counts, and a read that returns COMMIT as 0 after a swap returns
STROBE as 1. A strobe held high for several edges sets it on each of them.

A CTRL write with ``pstrb[0]`` set and ``pwdata[2]`` at 1 clears STROBE on
the edge at which the core side serves it, unless LOCKED is set. Bit 0 of
the same write commits as before, so one write can commit and clear. A write
with ``pwdata[2]`` at 0, or with ``pstrb[0]`` low, leaves STROBE as it is.
While LOCKED is set, every CTRL write is refused (Errors): it ends with
PSLVERR and changes nothing, so STROBE stays set. Software clears STROBE once
LOCKED reads 0, which is from edge S + 25 on for a strobe that swapped on
edge S. A read samples STROBE
on the core edge at which the core side serves it, and returns it as it stood
before that edge, as every core-side read does.

A clear served on edge E takes only the strobes sampled on edge E - 2 and
earlier. A strobe sampled on edge E - 1 sets STROBE on edge E, the clear's
own edge, and leaves it set. A strobe sampled on edge E sets it on edge
E + 1, after the clear. No strobe is lost.

The core reset alone clears STROBE, and no strobe is sampled while the core
is in reset, so STROBE reads 0 after a core reset until a strobe is sampled.
As for ingress samples, the first strobe that counts after a core reset is
the one on edge R + 4, which sets STROBE on edge R + 5.
If the units are held in reset on edge S + 1, the strobe sampled on edge S
sets nothing. The APB reset alone leaves STROBE as it is.

Revision
~~~~~~~~

REVISION tells the releases apart from release 2.1 on, because ID reads the same in all
of them, and releases 1.1 and 2.0 answer the same registers. MAJOR and
MINOR name the release of the base layers, and METAL counts the metal-only changes made
on that base, so a metal-only change raises METAL and keeps MAJOR and MINOR. Each of its 12
bits comes from a tie cell of its own, so a change of metal and via alone can give any
bit either value. Bits 31:12 read as zero. The value does not depend on any reset.

.. list-table::
   :header-rows: 1

   * - release
     - REVISION
   * - 1.0, 1.1 and 2.0
     - not in the table: the access ends with PSLVERR and reads as zero
   * - 2.1
     - 0x00000021
   * - 2.1.1, a metal-only change on the base layers of 2.1
     - 0x00000121
   * - 3.0, with STROBE in the base layers
     - 0x00000030
   * - 3.1, the two-beam derivative of 3.0
     - 0x00000031

Errors
~~~~~~

An access ends with PSLVERR, changes nothing and reads as zero in these
cases:

- the address is not in the table, including COEF with k = 3 or b at or
  above ``NUM_BEAMS``, CLIP (0x014) in release 1.0, and REVISION (0x018) before
  release 2.1
- a write to ID, STATUS, REVISION or SWAP_COUNT
- any access to a core-side register while the APB side sees the core in
  reset, which ends without wait states. The APB side sees the core in reset
  from the second ``pclk`` edge after ``rst_n`` falls, and out of reset from
  the second ``pclk`` edge after edge R + 3, each one edge later where the
  synchronizer resolves late. An access that starts near either of those
  edges may end either way, and STATUS.CORE_RESET tells which
- a write to SHIFT, DELAY_i, COEF or CTRL while LOCKED is set, including
  one with no byte enabled and one that would only clear STROBE
- a write that would leave a delay above 240, a shift above 4, code 0x200
  in any coefficient, or a negative a2 or a4

The APB side refuses the first two cases itself. They end in the first
access cycle with no wait states, whether the core is in reset or not, except
just after ``presetn`` rises (Registers).

A core reset that arrives while a core-side access is in flight ends it with
PSLVERR, or with the core side's own response if the core side had already
acknowledged it. An acknowledged read that ends OKAY returns its data from
before the reset, and an acknowledged write that ends OKAY landed before the
reset cleared it. A refused write ends with PSLVERR either way.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A write to a shadow in the cycle that the strobe swaps can't happen,
  because the shadows are locked from the commit until edge S + 25. Such a
  write ends with PSLVERR.
- Two strobes close together: the first one sampled while a commit is
  pending swaps. Every later one does nothing until software commits again,
  and software can commit again only after the lock is released.
- A strobe during an APB-to-core transfer: the transfer completes normally.
  A commit write and a strobe that fall within a few cycles of each other
  leave the order free. The strobe then swaps now, or the commit stays
  pending for the next strobe, and SWAP_COUNT and CTRL.COMMIT tell which.
- A read of a register that the core is updating (SWAP_COUNT, CTRL) returns
  its value before or after the update. The order is free.
- An APB reset alone does not change any core-side register. A transfer in
  flight across it is abandoned by the APB side. The core side completes it,
  so an abandoned write may still land.
- A pair that sets a flag on the edge at which a clear of that flag is
  served leaves the flag set, so no clip is lost. The clear takes only the
  clips of pairs that reached egress before its edge. A beam that clips again
  between the read and the write-back, with its flag already read as 1, is
  cleared with it.
- A clip that reaches egress while a clear of its flag is in flight, after
  the clear's setup phase and before its ``pready``, may or may not be
  cleared, and the order is free. A clip that reaches egress before the end
  of the clear's setup phase is cleared, and one after ``pready`` leaves the
  flag set.
- A read while a flag is being set returns the flag either set or clear, and
  the order is free. A flag that the read misses stays set, and the next read
  returns it.
- A clear while LOCKED is set is taken, ends OKAY and clears. CLIP is status
  and has no shadow, so the lock does not apply to it.
- A clear in flight across an APB reset alone is abandoned by the APB side.
  The core side may still complete it, so an abandoned clear may still land.
- A core reset across a CLIP access ends it as any core-side access ends
  (Errors). The flags are 0 after the reset whichever way the access ends,
  and a read that ends OKAY returns the flags from before the reset.
- A strobe and a STROBE clear: a strobe sampled on the edge before the
  clear is served, or on that edge, leaves STROBE set (Strobe status). A
  strobe sampled while the clear is in flight, after the clear's setup phase
  and more than one edge before the core side serves it, is cleared with it,
  and the order is free, because the APB side can't see the core edge at
  which the clear is served. A strobe sampled after ``pready`` leaves STROBE
  set.
- A read of CTRL while a strobe sets STROBE returns it set or clear, and the
  order is free. A STROBE that the read misses stays set, and the next read
  returns it.
- A CTRL write that commits, with ``pwdata[2]`` at 0, while a strobe
  arrives: STROBE is set whichever way the order of the commit and the strobe
  falls, while COMMIT and SWAP_COUNT tell whether the strobe swapped. A write
  that commits and clears takes the strobes sampled up to edge E - 2, as any
  clear does, so STROBE can read 0 with COMMIT at 1 after it.
- A STROBE clear in flight across an APB reset alone is abandoned by the APB
  side. The core side may still complete it, so an abandoned clear may still
  land. A core reset across it ends it as any core-side access ends (Errors),
  and STROBE is 0 after the reset whichever way the access ends.
- SRAM slots: each macro writes on the edges R + 7 + 2k and reads on every
  edge, for beams 0 and 2 on R + 8 + 2g and for beams 1 and 3 on R + 9 + 2g.
  The read and write addresses differ in every write cycle at every legal
  delay.

Two-beam derivative
-------------------

The derivative is the same RTL built with ``DBF_TWO_BEAMS`` defined, so
``NUM_BEAMS`` is 2 and the levels are ``dbf_b2_top`` and ``dbf_b2_tile``.
Its ports are those of the tables above at two beams. ``egress_data`` is 64
bits wide and ``egress_valid`` 2, and the tile's beam buses (``in_data``,
``in_valid``, ``in_swap``, ``out_data``, ``out_valid`` and ``out_swap``)
shrink in the same way. Beam 0 keeps the timing given above for beams 0 and
2, and beam 1 that of beams 1 and 3. Each delay line has one macro, which
serves both beams in the slots of macro 0.

Software tells the two builds apart by ID, whose bits 7:0 give the beam
count (0x0DBF0102 here, 0x0DBF0104 in four beams). REVISION reads
0x00000031 in the derivative and 0x00000030 in the four-beam design of
release 3.0.

The register map keeps its four-beam layout. In the derivative the places of
beams 2 and 3 behave as follows, and every other access is as in four beams.

.. list-table::
   :header-rows: 1

   * - register
     - access
     - outcome in the derivative
   * - COEF_i_b_k, b = 2 or 3
     - read
     - PSLVERR with no wait states and ``prdata`` zero. The address is not in
       the table, so the APB side refuses it, also while the core is in reset,
       and no tile sees the access.
   * - COEF_i_b_k, b = 2 or 3
     - write
     - PSLVERR with no wait states. Nothing changes, and no coefficient of
       beams 0 and 1 is touched.
   * - DELAY_i, bits 31:16
     - read
     - zero
   * - DELAY_i, bits 31:16
     - write
     - ignored, whatever the value and ``pstrb[3:2]``. Only the delays of
       beams 0 and 1 are held against 240, so a write whose fields of
       beams 0 and 1 are legal ends OKAY. While LOCKED is set the write ends
       with PSLVERR, as every DELAY_i write does, also with only
       ``pstrb[3:2]`` set.
   * - SHIFT, bits 31:16
     - read
     - zero
   * - SHIFT, bits 31:16
     - write
     - ignored as for DELAY_i, so shifts of 5 to 7 there are not refused.
       While LOCKED is set the write ends with PSLVERR.
   * - CLIP, bits 3:2
     - read
     - zero, because beams 2 and 3 never clip
   * - CLIP, bits 3:2
     - write
     - ignored, so a 1 there clears nothing

Note that the two builds answer some writes differently. A DELAY_i write
with a delay above 240 in bits 31:16, or a SHIFT write with a shift above 4
there, ends with PSLVERR and changes nothing in four beams, but ends OKAY in
the derivative and sets the fields of beams 0 and 1. Software that serves
both builds reads ID first and writes zero to the fields of beams that the
build lacks.
