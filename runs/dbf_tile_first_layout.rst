Tile layout, first full-size run
================================

This run took the first complete tile RTL through synthesis at SS, the floorplan, scan, the
slice plan, placement with timing repair, the clock tree and the views for the top. Timing is
at SS with 5% derates early and late, the locked uncertainty (21 ps setup, 8 ps hold) and scan
flops in place.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - cells
     - registers
     - area (um2)
     - SLVT share
     - estimated slack at 714 ps
   * - 20,537
     - 3,802
     - 3,217.5
     - 6.2%
     - 0 ps

All 3,802 registers of the RTL kept a flop of their own, including constant ones such as
the low bit of every carry vector, which tie cells drive. The estimated latest path runs from
a Booth-coded coefficient register (28 loads) through the partial product select and three
levels of full adders into a product register. The synthesis and clock tree log lines are
kept with the tool notes.

Two fixes
---------

The first slice plan staggered each word over five rows and kept room for SDFHx4 at every
flop. A row of a 29-bit word then had to hold 24 flops of 1.67 um in 45.36 um, and the
generator stopped at ``slice plan: row 58 is full``. We stagger over six rows and keep room
for SDFHx3 (1.46 um), which leaves 2.35 um between flops of one row.

The first placement ran without the kit's list of barred cells, so port buffers and repair
used the small ``*xp*`` cells (``HB1xp67`` at every port, ``INVxp33``, ``AOI21xp33``) that the
kit keeps out to ease routing. The layout sessions now bar the same cells as synthesis, and the
plain flops too.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS at the end of repair (ps)
     - TNS (ps)
     - barred cells used
   * - without the list
     - +14.2
     - 0
     - yes
   * - with the list
     - +13.5
     - 0
     - no

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, die
     - 45.36 x 113.4 um, 47.52 x 115.56 um
   * - utilization, floorplan and placed
     - 67.9%, 71%
   * - slice plan
     - 3,592 registers locked, 29 columns of 0.391 um a beam
   * - scan chains
     - 4, of 950 and 951 flops
   * - placed setup WNS, TNS (ideal clock)
     - +16.6 ps, 0
   * - clock tree
     - 142 buffers, latency 199 to 210 ps, skew 11 ps
   * - after the tree: setup WNS, TNS
     - +17.7 ps, 0
   * - after the tree: hold WNS at FF
     - +7.6 ps, 4 hold buffers
   * - cells by threshold after the tree
     - L 20.2%, R 70.5%, SL 9.3%
   * - global route after placement
     - 155,855 um, 26% of the tracks, tightest 2.3 um square at 99%

The worst setup paths after placement are section sums, product register to result
register through the 3:2 merge of the addend, the 28-bit adder and the saturation:

.. code-block:: text

   gen_beam[1].allpass.section_w_even.product_carry[10] -> section_w_even.result[15]   16.6 (MET)
   gen_beam[0].allpass.section_v_odd.product_sum[9]     -> section_v_odd.result[14]    17.9 (MET)
   gen_beam[0].allpass.section_w_odd.result[5]          -> recursion_odd.y[0]          20.5 (MET)

No path in the RTL needs a change. The port paths have 20 ps (``cfg_addr`` to ``cfg_rdata``
through the read multiplexer) and 83 ps (output register to ``out_data`` down the band) to
spare.

Early sign-off
--------------

With the project's configuration the early run fails, because the design description it names
does not exist yet. With a scratch copy that adds a design description and port limits equal
to the SDC (input and output ``[0.02, 0.2856]`` ns in function and ``[0.02, 4.0]`` ns in shift,
driver ``BUFx2_ASAP7_75t_L``, 5 fF), it gives SIGNOFF PARTIAL: lock, placement (taps), sdc,
constrained and exceptions pass in both modes.

Not checked
-----------

- Routing, extraction, and with them every slack and hold figure on real wires.
- Static IR drop against the tile's 1.0% share.
- The slice check on a routed tile, the scan shift simulation and equivalence of the scan
  netlist.
- The views come from the tile with its clock tree, on estimated wires, and are estimates
  until they are written from the routed tile.
