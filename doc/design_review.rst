Arborg-DBF design review
========================

The plan was reviewed against the requirements alone before design work, by
working concrete cases through it in three classes: ordinary operation;
limits, errors and mode changes; and the budgets. A second set of cases was
read against the plan later. Each finding below was fixed in the plan
(Arborg-DBF design plan) before the RTL was written. The last column names
the testbench run (``+test=NAME``) or the layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Each stage loaded from the live shadow when the flagged group reached
       it. A four-beam update takes 6 to 14 us and straddles a strobe, so a
       write landing between the u-section load and the recursion load gave
       old a = 0 with new a4 = 508/512, a gain of 128 and a saturated tile
       for a whole symbol.
     - high
     - Commit bit. Shadows and commit are locked from the commit until the
       swap has passed the combiner. The first strobe after a commit swaps,
       and a swap counter counts.
     - ``swap_update`` (strobe held high through a four-beam update, so that
       it is sampled in every core cycle of it), ``registers`` (locked
       writes)
   * - DR-2
     - Beam 0 reads at edge 2k + 5 and beam 1 at 2k + 6. A strobe at 2g + 5
       switched beam 1 at group g and beam 0 at group g + 1.
     - medium
     - Each delay line maps the strobe to one group index, the first that
       beam 0 reads after it arrives, and every beam flags that group.
     - ``swap_phase`` and ``coefficients`` (strobes on both halves of the
       write frame, every beam of every subarray)
   * - DR-3
     - The swap point inside the tile's products was undefined, so the RTL
       and the model could differ for 2 to 4 samples at every swap.
     - medium
     - The swap is defined per output sample. Each product stage switches
       by the sample that it computes for.
     - ``swap_phase`` (a from +154/512 to -154/512 at both frame phases),
       ``coefficients``
   * - DR-4
     - With a = 0 a one-cycle valid drop gave output (0, x) marked valid, and
       at odd delays a window pair straddles two stored pairs.
     - medium
     - Window valid is the AND of the stored pairs that it draws from. Tile
       valid is the AND of input pairs p, p - 1 and p - 2. The recursive
       tail is not flagged.
     - ``valid``
   * - DR-5
     - A core reset 1.5 ns before the APB capture cleared the read-hold
       register, and the APB side returned OKAY with torn data.
     - medium
     - The read-hold register has no reset and loads only on an accepted
       request. PSLVERR wins when the core reset and the acknowledge are
       seen together.
     - ``reset_access`` (minimum-length core reset at each of 24 steps of
       a read, a legal write and a refused write)
   * - DR-6
     - At delay 252 the beam that reads in a write cycle reads the address
       being written. Shift codes 5 to 7 were undefined.
     - medium
     - Writes of a delay above 240 or a shift above 4 end with PSLVERR and
       change nothing. An assertion checks that read and write addresses
       differ in every write cycle.
     - ``registers``, and the assertion in every run
   * - DR-7
     - With a4 = -1.0 the recursion is lossless and grows to saturation, and
       a = -1.0 has no representable a2 and a4.
     - medium
     - Code 0x200 in any field and a negative a2 or a4 end with PSLVERR.
     - ``registers``, ``saturation`` (a = +/-511/512), ``coefficients``
   * - DR-8
     - Settings behind clock gates kept old or unknown values through a core
       reset, because the gate stayed closed.
     - medium
     - The core reset is ORed into every gate's enable.
     - ``resets`` (reset values after a core reset alone). The four-state
       run after reset is not written yet
   * - DR-9
     - 38 by 95 um at 68% holds 2,455 um2 of cells against 4,500 to 4,900
       needed.
     - medium
     - First outline of about 44 by 110 um, confirmed by the first full-size
       tile synthesis.
     - first tile synthesis and the floorplan check
   * - DR-10
     - A resolved, rounded product takes about 729 ps against 714.
     - medium
     - Every product is registered in carry-save form with the rounding
       constant folded in, and resolved in the sum cycle.
     - synthesis of the recursion alone and placed tile timing
   * - DR-11
     - The swap flags were missing from the tile's pin and gather budgets.
     - low
     - The flags are in the pin plan, about 280 tile pins.
     - the tile's pin count in the floorplan check
   * - R2-1
     - The a4 multiplier was said to switch at the w product stage. In that
       cycle it forms a4 y[n-6], which feeds y[n0-2], so outputs before n0
       would have used the new a4.
     - medium
     - The a4 multiplier first uses the new value in the w sum cycle of the
       flagged pair, one cycle before its recursion sum.
     - ``swap_a4`` (a4 from 0 to 500 and back on live data, at both frame
       phases)

Release 1.1
-----------

The CLIP change was read by one reviewer who had no part in it and got only
the requirements, the plan, the interface notes and the RTL patch, before the
ECO layout was built. The reviewer worked cases through the text and the
patched RTL, and ran small simulations of the changed units. No functional
fault was found in the RTL. The findings below were fixed in the documents
and the ECO configuration. After the review the clip compare was moved ahead
of the rounding adder for timing (Arborg-DBF design plan, Pipeline and
latency), a change of structure with the same function that the review did
not see.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - A clip that reaches egress during a clear's access phase is cleared
       or kept depending on the core edge that serves the clear, which the
       text did not relate to the APB signals. "Reads 1 from that edge on"
       disagreed with a read served on the setting edge.
     - low
     - The order is free for a clip between the clear's setup phase and its
       ``pready``. A clip before the end of the setup phase is cleared, and
       after ``pready`` the flag stays.
       Reads on later edges see a new flag.
     - ``clip_clear_cycle`` (clip 2 and 1 edges before the clear's execute
       edge, on it and after it, the edge calibrated at the ports),
       ``clip_latency``
   * - CR-2
     - A CLIP read 12.5 ns after ``rst_n`` rises ended with PSLVERR, one at
       13.0 ns ended OKAY, and the text bounded neither.
     - low
     - The Errors section names the window after the core reset, in which
       an access may end either way and STATUS.CORE_RESET tells which.
     - ``clip_resets`` (an access in the first cycle after each reset),
       ``reset_access``
   * - CR-3
     - ID reads the same in both releases, so software finds CLIP only by
       the PSLVERR that release 1.0 gives at 0x014.
     - low
     - None in the RTL, because the change asks for no new identity. The
       plan says that CLIP's PSLVERR tells release 1.0.
     - ``registers`` on release 1.0 (0x014 ends with PSLVERR) and on
       release 1.1 (0x014 answers)
   * - CR-4
     - The plan did not say whether the new registers join the scan chains,
       and the ECO configuration had no frozen table or targets.
     - low
     - The plan places each new register in its nearest core chain within
       the 10% balance. The ECO configuration has a frozen table and goals
       for cells added, cells moved and nets rerouted.
     - the ECO's scan shift check and the frozen and goals checks of its
       sign-off run

Release 2.0
-----------

The clock gating of release 2.0 was read by one reviewer who had no part in
it and got only the requirements, the plan and the change to the plan, before
the RTL was written. The reviewer worked cases through the text cycle by
cycle: the write and read gates against the write frame and the fill, scan
shift, each reset alone, swaps to and from a zero coefficient at both frame
phases, and the budgets. Six findings came back, none of them high. The write
gate, the read gate at the end of the fill, the hold register, the window
loads, the product gate on a swap in both directions and after reset, the
frame phases, both resets and scan shift held as written. The gates on the
top's window registers, hold registers and active delays were taken out
after the first layout, for timing, and the review did not see that change.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CG-1
     - The four beams' active delays share one gate, and the text did not
       say on which edge each beam loads. Had beams 1 and 3 loaded one edge
       after beams 0 and 2, a shared gate would have given beam 1 its new
       offset one group early (x[n - 1] for x[n] on a change from 0 to 1).
     - medium
     - The plan states that all four beams load on the one edge of the
       delay load, as in release 1.1. The active delays later kept their
       enable on the free clock (Arborg-DBF design plan, Clock plan).
     - ``delays``, ``swap_phase`` (new delays on all beams at both frame
       phases)
   * - CG-2
     - The macro's lead over the registers that launch its inputs is three
       buffers less the gate. It equals the two buffers of release 1.1 only
       if the gate is as fast as the buffer it replaces, and the hold of the
       write pins at FF rests on that lead.
     - medium
     - The gate takes the place of the macro's clock buffer at the same tree
       level. Hold at the macro pins and setup of the read path are read
       from the routed top at FF and SS.
     - sign-off ``slack`` and ``clocks`` of the top
   * - CG-3
     - A gate on the recursion's product registers splits the clock of the
       two-register loop, which the architecture fixes, below its tap, and
       the 5% derate then takes about 10 ps from each loop path for every
       100 ps of clock path below the split.
     - medium
     - The recursion's product registers stay on the free clock. Only the
       u, v and w sections are gated.
     - sign-off ``slack`` of the tile
   * - CG-4
     - From the end of the fill each read port reads on every edge, so the
       read gates stop the clock only in reset and during the fill.
     - low
     - Kept, because the gate replaces the macro's clock buffer. The plan
       says that the saving covers only reset and the fill.
     - the power run record of release 2.0
   * - CG-5
     - The cost counted the gates alone. Each register gate also has its
       reset OR, each product gate a zero detect, and the new flags are scan
       flops that the text did not place in a chain.
     - low
     - The plan counts gates, enable logic and flags. The flags are stitched
       into the tile's chains by location, like every other flop.
     - the tile's scan shift check and chain balance
   * - CG-6
     - The zero flag was described as a register behind the coefficient's
       gate, against the rule that enables come from the ungated clock, and
       its reset was not given. Loaded behind the product gate instead, it
       would never see a swap from zero to 100.
     - low
     - The zero flag is a zero detect of the active Booth code. Only its
       copy one edge later is a register, on the free clock and cleared by
       reset.
     - ``make check-product-gate`` (the gated and ungated section proved
       equal), ``swap_a4``, ``coefficients``


Release 2.1
-----------

The spare cells, the revision register and the steered run of release 2.1 were read by one
reviewer who had no part in them and got only the requirements, the plan and the change to
the plan and the interface. The review ran while the RTL and a first layout with spares were
being written, and its findings were applied to the plan, the flow and the checks before the
layouts of the release were built. The reviewer recomputed the spare grids against both
floorplans, the cluster areas, the steered delays, codes and signal levels, and the path of
each revision bit. Nine findings came back, three of them high. The coarse delays, every
code range, the signal levels and the spare registers' ties held as written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - The tile's six rows were given as 19 um apart from the south edge. With the lowest
       row at the edge, a cell above y = 107 um has only one cluster, and so two spare
       registers, within 20 um.
     - high
     - The rows stand at the centres of six equal parts of the core's height, the lowest
       9.6 um up. The check measures the rule on every placed cell.
     - ``make check-spares`` on the routed tile
   * - SP-2
     - The east strip's 3 by 9 grid at 23 um covered 46 by 184 um of a 69 by 247 um strip,
       so the APB corner had its second cluster 46.8 um away.
     - high
     - A 3 by 7 grid at the centres of equal parts of the strip's width and height, which
       the flow computes from the strip itself.
     - ``make check-spares`` on the routed top
   * - SP-3
     - At the west end of the spine the nearest clusters were column 0's, 24 um east, and
       the next 51 um away, so the ingress registers lacked a second cluster within 40 um.
     - medium
     - Three more clusters at the west edge of column 0, in the two bands and on the centre
       line. The first layout without them had 124 cells short of the rule.
     - ``make check-spares`` on the routed top
   * - SP-4
     - The rule named every placed cell other than a spare, which takes in taps and fill in
       the channels, far from any cluster.
     - medium
     - The rule and the check take logic cells only. Taps, fill, decap and macros are left
       out.
     - ``make check-spares``
   * - SP-5
     - If synthesis knew the tie cells' constants, a revision bit that reads 0 would fold
       away with its read logic, and its tie would drive nothing, so flipping it would need
       new gates.
     - high
     - Synthesis keeps the 12 ties as instances with their read paths. The layout marks
       each tie and its net dont_touch from placement on. The check requires each tie to
       drive a load, the value 0x021, and the other level's tie in the next site.
     - ``make check-spares`` (revision ties), ``registers``, sign-off ``rtl`` and
       ``equiv``
   * - SP-6
     - The spare registers were plain flops, so a fix that adds registers could not put
       them in a scan chain, against every other core register.
     - medium
     - The spare registers are SDFHx1 with the scan input and enable tied low, which a fix
       can stitch in metal. The scan shift check leaves spare flops out of its count of
       unchained flops.
     - ``make check-spares``, ``make check-scan-shift``
   * - SP-7
     - One tie-off drives 40 pins, and dont_touch keeps repair from splitting it. A fanout
       limit below that would fail sign-off.
     - low
     - None, since neither Liberty nor the SDC limits fanout. The plan says so.
     - sign-off ``electrical``
   * - SP-8
     - The steered input's RMS was given as 11 dB under a full-scale sine. It is 8.2 dB;
       11.2 dB is against the full-scale peak.
     - low
     - Corrected in the plan.
     - ``steered``
   * - SP-9
     - REVISION was said to tell the releases apart, but releases 1.1 and 2.0 answer the
       same registers, so software still cannot tell those two apart.
     - low
     - The interface says that REVISION tells releases apart from 2.1 on.
     - ``registers``

Release 2.1.1
-------------

The strobe flag and the metal-only plan of release 2.1.1 were read by one reviewer who had no
part in them and got only the requirements, the plan, the interface and the change (the
documents and the RTL patch), with release 2.1's routed netlist and DEF to look up nets. The
review ran while a first draft of the gate list and the patch script was being written, and
its findings were applied to both, to the plan and to the interface before the release's
layout was built. The reviewer worked the flag through every reset, the clear at each edge
around a strobe and a read in flight, checked each gate of the list against the RTL, and
looked up the layers, clock leaves, scan links and scan-enable nets near the control unit.
Eight findings came back, two of them high. The flag's next-state gates, the interface's edge
rules, the resets, the revision tie and the distance to the keep-out and the channels held as
written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ST-1
     - A CTRL read in its execute cycle while the core reset asserts: release 2.1's D of
       ``access_rdata[2]`` clears in reset, but the new read term did not carry the reset,
       so the register would hold 1 for one edge, and the netlist would differ from the RTL.
     - high
     - The read term takes rst_n (a buffered copy of the core reset in the read data
       gate). Sign-off's equivalence then showed that it must also carry ~select_coef, the
       rest of the response's condition, since it compares next states for every register
       value; the gate list has both.
     - sign-off ``equiv`` and ``rtl``, ``make eco-equiv``
   * - ST-2
     - Only the gates' input nets were held to M1 to M4. The nearest clock leaves, the nearest
       scan-enable net and the chain link with the least detour reach M5 to M7, so rerouting
       them changes those masks.
     - high
     - Every touched net, the clock tap, scan-enable net and chain link included, is chosen
       among nets whose wiring stays on M1 to M4, and the patch script fails if a touched net
       breaks that.
     - patch script, ``make check-layers``, sign-off ``frozen``
   * - ST-3
     - The tap rule took any leaf of the clock tree, and the SHIFT shadow's gated clock lies
       5.9 um from the flag, so the flag could clock only on SHIFT writes.
     - medium
     - Taps are ungated leaves of the core tree alone.
     - patch record, sign-off ``clock_tree`` and ``equiv``
   * - ST-4
     - The write term could not be built from the nets that the plan named within M1 to M4,
       and the gate count was wrong.
     - medium
     - The gate list takes the term from registers' QN and the commit's own decode, twelve
       gates in all.
     - ``make eco-equiv``, sign-off ``equiv``
   * - ST-5
     - The interface said that STROBE is set whichever way a commit and a strobe meet, which
       is false for a write that commits and clears at once.
     - medium
     - The rule is stated for a commit without a clear, and the commit-and-clear case points
       to the E - 2 rule.
     - ``strobe`` tests of the bench
   * - ST-6
     - The scan-enable rule spoke of 24 loads that the tree allows, while 97 of its nets drive
       more than 24.
     - low
     - The plan gives the rule as the nearest net that drives fewer than 24 pins.
     - patch record
   * - ST-7
     - The new paths were said to be two gates deep between registers within 30 um. They run
       up to seven cells from the state registers, between registers up to 66 um apart.
     - low
     - The plan gives the depth and distance, and the release record the slack at both
       corners.
     - sign-off ``timing``, release record
   * - ST-8
     - The flag's anchor, the polarity of the reset net and the edge at which a clear is first
       accepted after a swap were not defined.
     - low
     - The plan anchors the flag at the drivers of the nets that the list reads and writes
       rst_n with the net named, and the interface counts from edge S + 25.
     - ``strobe`` tests of the bench

Release 3.0
-----------

The plan for the 1.50 GHz grade was read by one reviewer who had no part in it and got only
the requirements, the plan and the trial's record with its picture. The reviewer recomputed
the stage, port and tile-boundary budgets, the gaps, the power and drop budgets, the SLVT share
and the outline sums, worked each fix through the stages next to it and at both corners, and
tested the claim that no cycle moves. Seven findings came back, two of them high. The budgets,
gaps, power, drop, SLVT share, outline sums, the latency with the lock release (S + 23 against
S + 25, S + 24 with one more stage) and the exactness of the regrouped sums held as written.
The plan was edited once while the review ran, to take the two copies of the bus registers
out (the reviewer read the earlier text), and was fixed after it as below. R3-2 also showed a
wrong line in the trial's record, which gave the timer's output hold as if it were sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A copy of the bus registers for columns 0 to 2 at the middle of its tiles (x = 80 um)
       moves 174 um of wire from the output to the input, 147 to 172 ps, and with a leaf
       40 ps earlier the input stage ends at -135 ps. A fix without a cycle can only move slack
       between the two stages, so closing both at +10 needs at least +43.7 ps on the input
       today, and the plan gave no reading of it.
     - high
     - No copies. The bus's output registers stay at column 4 and take a leaf up to 40 ps
       earlier. Their inputs read +51.9 ps on the routed trial (worst from
       ``u_bridge_core.access_strobe[0]``), which the record now gives, so both stages end at
       +11.9 and +16.3 ps. Wider repeaters on the west nets come on top.
     - class reading of the routed top, ``u_config_bus`` D pins and ``u_tile_*/cfg_*`` pins
       at or above +10 in sign-off's reading and in flat timing
   * - R3-2
     - Sign-off's top hold of +3.4 ps at FF sits on the egress ports, whose registers are
       clocked 56 ps ahead of the reference at FF. A leaf 30 ps earlier takes about 12 ps more
       at FF and gives -8.9 ps. Flat timing, whose reference comes 22 ps earlier at SS, needs
       13.4 ps less clock to port at SS, while hold allows 0.4 ps less at FF, so no change of
       delay closes egress in both readings.
     - high
     - The egress leaf move is out. The case rested on a line of the record that was wrong:
       sign-off's +3.4 ps at FF is the SRAM write data from the ingress spine register, and
       sign-off's own output check gives the egress ports +50.6 ps of hold at FF and every
       output +28.4 ps or more of setup, since it counts an output budget from the other edge
       of the reference's arrival. The +1.1 ps was the timer's reading. The record now gives
       sign-off's items. The conflict between the two readings stands for flat timing, which
       read ports with the timer's rule and an earlier reference, so flat timing is to judge
       port paths that touch no tile by sign-off's rule and reference, and every other path
       flat.
     - sign-off's output hold at FF and output setup at SS at or above +3 and +10; the flat
       check's port rule with a case that fails on a port miss
   * - R3-3
     - Putting each beam's combiner registers on one branch moves the 44.5 ps of skew into a
       neighbouring stage: the quarter sums to -18.9 ps or the shift stage to -35.9 ps. It also
       contradicts an earlier egress leaf, since the egress registers are combiner registers.
     - medium
     - The skew item is out. The total sum closes on the adder and SLVT gains (-20.1 + 100 in
       the estimate).
     - class reading of the routed top: capture, quarter sums, total, shift and egress input
       stages at or above +10 at SS
   * - R3-4
     - Re-stitched chain ends cut clock to port from 233 to about 90 ps, and with an earlier
       leaf the scan outputs, whose minimum output delay is 0 like egress, could miss hold at
       FF by tens of ps. The scan inputs shorten the same way with no hold figure.
     - medium
     - The chain ends stay as they are: sign-off's output check passes the scan outputs at
       +28.4 ps or more, and their flat miss is the port rule of R3-2. The chains' first
       stages still move near the scan inputs, so hold on every ``scan_in`` path at FF in
       function and shift is part of the closure's budget, with delay cells where a path is
       short, out of the 100 ps or more of setup that the move leaves. In the closure the
       chain ends moved as well (R3-6).
     - sign-off and flat timing at FF, both modes; the scan shift simulation through every
       chain. In the release sign-off gives every output +44.3 ps of hold at FF and the scan
       inputs keep +62.0 ps of setup
   * - R3-5
     - The tile's SLVT rule kept FF hold above +8 ps, and flat timing reads hold inside a block
       up to 6 ps worse, so a path left at +8.1 ps reads +2.1 ps flat.
     - medium
     - The floor is +10 ps (3 + 6, and 1 ps for the difference between the class reading and
       sign-off).
     - tile sign-off hold at or above +10; flat hold inside the tiles at or above +3
   * - R3-6
     - After the re-stitch every ``scan_out`` shows another register in function mode, so
       "every port keeps its cycles" is false for it.
     - low
     - The chain ends no longer move. The interface now says all the same that ``scan_out``
       in function mode shows the last stage of its chain, which the layout's stitch order
       sets, so its value is not specified there, and no bench reads it. First stages with a
       reset are taken, so that the four-state check stays clean. In the closure the last
       stages moved as well, without the reset rule, since first stages alone left the
       global route 13.4 ps short (Release 3.0 closure at 0.666 ns, in runs/).
     - four-state simulation after reset and scan shift simulation, both passed on the
       release layouts
   * - R3-7
     - The top power budget computes to 587.4 mW, the egress flat gap to 13.4 ps, the port
       rule ignored direction (an earlier reference costs outputs setup and inputs hold), the
       plan's 9 ps at FF is the mean's shift while the ingress path measured 4.9 ps, and the
       record gave no flat row at FF in shift, where SS shift already reads +1.2 ps of hold.
     - low
     - The goal is 588 mW, 587.4 rounded up. The plan gives the gap and the rule by direction
       with both figures, and the record adds the FF shift row (hold -0.7 ps, setup
       +516.7 ps). Flat hold at SS (+1.2 ps, ingress) is listed open with FF.
     - flat timing at both corners in both modes, in the run record

Two-beam derivative
-------------------

The plan's section for the two-beam derivative was read by one reviewer who had no part in it
and got only the requirements, the plan and the derivative's limits. The top was then
redesigned around one macro row and a spine set by the ingress pins, and the new top, with its
floorplan notes (Arborg-DBF floorplan of the top, Two-beam derivative), was read by a second
reviewer on the same terms. The reviewers recomputed the outline, pins, spare reach, slice
rows, bumps, budgets and distances with scripts of their own. The tile outline, the pin
counts, the macro coordinates, the channels, the keep-out clearance, the scan balance, the cell
counts, the power goals and the latency held as written. Rows B2-1 to B2-7 come from the first
reading and B2-8 to B2-14 from the second.

The closure moved column 0's west macro, the clock pin and the configuration bus leaf's
reference. A third reviewer, with no part in the closure, got the requirements, the changed
sections of the plan and the floorplan notes, and the changed scripts, and checked the cases
against the routed top and a sign-off timing run. Rows B2-15 to B2-18 come from that reading.
The macro's place, the rows beside it, the strap and track arithmetic, the clock's route, the
leaf's choice of net, hold and setup at the tile inputs that the leaf drives and the four-beam
top's unchanged choice held as written.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B2-1
     - At a stagger of four rows a full word's row holds columns 0, 4 to 28, which span
       16.89 um with the flop against a band of 16.092 um, so beam 0's column 28 and beam 1's
       column 0 were given overlapping sites.
     - medium
     - The slice plan's site search already moves such a flop to the nearest free site in
       its row. The plan says so, and lists the site that the search gives.
     - slice check on the routed derivative tile (1,652 registers, 0.000 um largest distance)
   * - B2-2
     - The total of the combiner in the east strip put the gather from tiles 0 and 6 at
       229 to 264 um, longer than the 217 um that release 3.0 closed at +15.0 ps.
     - medium
     - The redesigned top keeps the total on the spine, about 200 um from the westmost tiles,
       and the strip holds the last levels, the egress and the control unit.
     - routed top: the gather class at +85.4 ps in the flow, and sign-off setup
   * - B2-3
     - The tile grid's reach is 19.55 um at the north-west corner, not 19.3 (four beams
       19.50), so the corners need about 40% more blocking.
     - low
     - Figures corrected. The blocking step of release 3.0 takes the corners (27 places).
     - own spare check on the routed tile
   * - B2-4
     - The distance from beam 1's pins to the macro's pin edge left out the tile's x.
     - low
     - Moot with the redesigned top, whose read pins stand 21 to 41 um from the tile inputs
       (B2-8 to B2-14 reading).
     - second reading
   * - B2-5
     - The bands beside the macro rows were said to stay 9.8 um, where they were 9.0 um in
       four beams.
     - low
     - Moot with the one-row spine, whose bands are 16.0 and 15.9 um.
     - second reading
   * - B2-6
     - The core height floors a floating-point quotient, so a tile one step narrower would
       get 153 row pairs where 154 fit.
     - low
     - No change, since the four-beam tile's outline must not move. The plan states the
       script's result, and the derivative's tile has the 154 pairs it planned.
     - the derivative tile's floorplan log (core 32.184 x 83.16 um)
   * - B2-7
     - The spares' share sat at the 2% limit, REVISION's value in the derivative was not
       given, the clock root's place was misnamed, and no SLVT figure was expected.
     - low
     - The top's spares are 86 um2 of about 4,400 um2, REVISION 0x00000031 is in the
       configuration list, the root is at the centre of the tile array, and the SLVT basis is
       release 3.0's 8.5% and 12.0%.
     - own SLVT and spare checks
   * - B2-8
     - With the bump rule the die's south 55 um have no VDD bump and its north 55 um no VSS
       bump, and a resistive-sheet estimate put the worst drop at 1.26 and 1.42 times release
       3.0's, about 2.7% against the 2.5% share.
     - high (estimate)
     - Judged by a run before any change. Sign-off's static drop on the routed top reads
       1.49% on VDD and 1.47% on VSS, so the bump rule stays. The bump file's fixed grid
       remains the first thing to revisit if the top's power rises.
     - sign-off ``ir`` of the derivative's first whole run
   * - B2-9
     - ``clk`` enters on M7 at x = 108.944 um, under the core M7 strap centred at 108.972 um,
       so the clock cannot run north on M7 over the channel as the notes say.
     - medium
     - The floorplan places ``clk`` once the grid stands, on the M7 track at the middle of the
       channel's free part beside the strap (x = 108.432 um). The routed clock leaves its pin
       on M7 and runs north over the channel to y = 108.24 um, in the spine.
     - routed DEF of the closure, sign-off ``lvs`` and ``drc`` (Two-beam derivative closure)
   * - B2-10
     - 146 of the 300 ingress pins face the macro row, where 1.5 um of row beside column 0's
       macro holds one flop a row, so at least 43 edge registers must stand in the bands.
     - medium
     - Column 0's west macro stands 5.4 um farther in, which gives 5.94 um of row beside the
       146 pins. The edge registers stand a median 3.1 um and at most 4.7 um from their ports
       (8.2 and 20.6 um before, by the same measure).
     - ``scripts/ingress_distance.tcl`` on the routed top, sign-off ``slack`` (Two-beam
       derivative closure)
   * - B2-11
     - The plan gave the M7 straps 3.996 um into the core, where the rule gives 5.292 um.
     - low
     - Corrected.
     - the floorplan log
   * - B2-12
     - The ingress window keeps 1.88 um at its south end and 0.48 um at its north end, not
       1 um at each.
     - low
     - No change. The 1 um at each end was the sizing margin, and every pin lands on its track
       inside the spine.
     - routed floorplan check
   * - B2-13
     - The strip north of the tile rows' margin, 220.104 to 223.76 um, was not said to hold no
       rows, and a cell there would stand 41.6 um from its second spare cluster.
     - low
     - The floorplan's row cut drops pieces under 5 um, so that strip holds no row. The notes
       say so.
     - own spare check on the routed top
   * - B2-14
     - "The top's die takes either tile" is not what the script does: it sizes the die from the
       tile's view, so a narrower tile moves every coordinate.
     - low
     - The plan says that the coordinates follow the tile's view.
     - the floorplan log
   * - B2-15
     - The two free parts of the clock's channel beside the strap are equal (0.484 um). The
       script took the west one on a floating-point difference of 4e-14 um, so another order
       of arithmetic could move the pin to 109.456 um.
     - low
     - Widths are compared in database units and the sort keeps the west part on a tie. The
       notes say that the parts are equal.
     - the floorplan log, the routed DEF
   * - B2-16
     - The notes sized the room beside column 0's macro for a register and a port buffer a
       port (237 of 618 um). In the routed top each port also has two or three hold pads and,
       for the data, the valid gate, and the cells take 474 of 641.5 um (74%).
     - low
     - The notes give the placed chain and the 74%, and list the 167 um left for later pads.
     - the routed DEF
   * - B2-17
     - The pin table gave the first pass's ingress and egress ranges, not the routed pins'
       (ingress 88.956 to 146.192 um, egress 109.328 to 126.992 um).
     - low
     - Taken from the routed DEF.
     - the routed DEF
   * - B2-18
     - The notes said that the tiles' registers follow the tree's mean. In the routed top they
       stand 9 ps ahead of it at SS, so the lead at the tile inputs is smaller than the
       setting. The flow's own clock report files were older than the layout.
     - low
     - The notes give the 9 ps and the lead at the tile inputs (about 35 ps). ``make
       check-clock-report`` prints the lead against the setting on the routed layout.
     - ``make check-clock-report``
