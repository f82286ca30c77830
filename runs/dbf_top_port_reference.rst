Top: port budgets from the sign-off reference register
======================================================

The port budgets of the top count from the clock pin of one register, the one whose arrival
lies nearest the mean arrival of its clock at the top's registers. The SDC picks that register
while it is read. Sign-off reads its extracted parasitics first and the SDC after them, so it
picks on the routed wires. Our ECO stage read the SDC first and the parasitics after it, so it
picked on unloaded wires, and the layout was then timed against a register that lies about
9 ps after the mean at SS.

Cause
-----

With the SDC read ahead of the parasitics, the ECO stage took
``gen_delay_line[3].u_delay_line.gen_port[0].u_window.address_offset[1]$_SDFF_PP0_/CLK`` as
the reference of ``clk``. On the routed layout's parasitics it is clocked at 406.5 to 473.2 ps
at SS, 439.8 ps at the middle, against a mean of 431.3 ps, and 5.4 ps after the mean at FF.
Sign-off (``dbf_top.full5`` and ``dbf_top.fix1``) took
``u_control.u_core_regs.gen_delay_shadow[6].delay_bank[20]$_DFF_P_/CLK`` at SS and
``u_combiner.capture_data[564]$_DFF_P_/CLK`` at FF::

  reference  clk  u_control.u_core_regs.gen_delay_shadow[6].delay_bank[20]$_DFF_P_/CLK  0.429455
  reference  clk  u_combiner.capture_data[564]$_DFF_P_/CLK  0.256416

An input then launched about 9 ps late in the flow. Its setup read about 10 ps short of
sign-off, and its hold about 8 ps over, so the ECO stage saw input hold ends as met by more
than they are.

Fix
---

- The ECO stage reads the parasitics of the routed layout, then the SDC, then the parasitics
  again, because a load that the SDC sets counts only once they are read again.
- The tree stage estimates the wires again before it reads the SDC, since its last estimate
  was made before the macro clock buffers were added. This changed nothing on this layout.
- The ECO stage writes the worst setup and hold path of each port group at both corners to
  ``reports/5_eco.ports.txt``.

The stage on global routes read the SDC ahead of any parasitics too, and it still reads it
there, ahead of the global route. Estimating the wires before that read (run 20) changed the
repair on global routes enough that the global route left 122 edges over capacity, by three
tracks at most, and the flow stopped before detailed routing. Run 21 left that stage as it
was. A trial that read the SDC only after the global route gave another global route (7 edges
over capacity, -4.6 ps of setup). Run 22 reads it a second time once the global route is
estimated, so that the repair there works against the same reference as sign-off.

Results
-------

Worst slack of each port group in function mode (ps). The flow figures of run 19 are from
its routed layout, read in a session ordered as run 19's ECO stage. Those of runs 21 and 22
are from their ``5_eco.ports.txt``. Run 21 gave the same hold ECO (15 delay cells) and, apart
from a few wires, the same routed layout as run 19, so sign-off gave equal figures on both
(``dbf_top.full5``, ``dbf_top.fix1``). Run 22 is a new layout from the repair on global routes
on, timed by ``dbf_top.fix2``.

.. list-table::
   :header-rows: 1

   * - port group, check
     - corner
     - flow, run 19
     - flow, run 21
     - sign-off, ``dbf_top.fix1``
     - flow, run 22
     - sign-off, ``dbf_top.fix2``
   * - ingress, setup
     - SS
     - 58.5
     - 68.4
     - 69.4
     - 48.8
     - 49.1
   * - ingress, hold
     - SS
     - 36.1
     - 28.7
     - 27.8
     - 25.8
     - 28.9
   * - ingress, hold
     - FF
     - 13.2
     - 8.4
     - 8.6
     - 11.1
     - 11.0
   * - sym_strobe, setup
     - SS
     - 105.4
     - 115.2
     - 118.1
     - 98.4
     - 104.2
   * - sym_strobe, hold
     - FF
     - 30.7
     - 25.9
     - 25.2
     - 33.3
     - 33.0
   * - scan_in, setup
     - SS
     - 78.6
     - 88.5
     - 85.4
     - 59.7
     - 62.6
   * - scan_in, hold
     - FF
     - 23.6
     - 18.7
     - 15.1
     - 30.1
     - 27.6
   * - egress, setup
     - SS
     - 60.4
     - 53.0
     - 91.4
     - 43.6
     - 86.9
   * - egress, hold
     - FF
     - 22.2
     - 28.1
     - 51.9
     - 28.7
     - 52.0
   * - scan_out, setup
     - SS
     - 60.0
     - 52.6
     - 88.0
     - 37.1
     - 62.2
   * - scan_out, hold
     - FF
     - 50.0
     - 56.0
     - 79.4
     - 56.3
     - 78.8

Run 21's ECO stage takes
``gen_delay_line[10].u_delay_line.gen_port[0].u_window.even_window[23]$_SDFFE_PP0P_/CLK``.
Ingress and strobe now read within 3 ps of sign-off in run 21 and within 6 ps in run 22.
The scan inputs read up to 7 ps over sign-off at hold in run 21 and 2.5 ps in run 22.

Run 22's repair on global routes ended with 15 edges over capacity by one track (18 in run
21) and 5.7 ps of setup at global route (22.5 in run 21). Sign-off gave it less setup slack
than run 21, on a path inside the combiner, not at a port::

  run 21, dbf_top.fix1  setup +37.0 ps (SS), hold +1.1 ps (FF)
  run 22, dbf_top.fix2  setup +18.1 ps (SS) at u_combiner.gen_beam[1].total_sum[18]$_DFF_P_/D
                        hold +0.6 ps (FF) at gen_delay_line[2]...u_sram.u_macro/raddr_in[0]

Outputs still read 22 to 44 ps under sign-off, for a reason that the reference does not
explain. In one session for each timer at SS, each with sign-off's SS parasitics and the same
reference register (``u_combiner.capture_data[670]$_DFF_P_/CLK``), the router's timer gave
``egress_data[43]`` 55.3 ps of setup and OpenSTA gave it 100.8 ps. The router's
timer takes the reference's early arrival for an output's setup and its late arrival for hold,
and credits the clock path that the launching register shares with the reference (21.2 ps
here). OpenSTA, which sign-off runs, takes the late arrival for setup and the early one for
hold, with no such credit. So the flow reads outputs as missing sooner than sign-off does,
never later.

Not run
-------

Only the slack check of sign-off was run on runs 21 and 22 (``--only slack``), so run 22's
layout has had no other check. The shift mode was timed by sign-off but not compared.
