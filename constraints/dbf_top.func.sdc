# CLOCKS
# The core clock runs at 0.666 ns. CORE_PERIOD_PS in the environment rates a finished layout
# at another period, as the specification's 0.714 ns.
set period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 666}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The delay-line macros have only a typical view, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# MODE
# Function holds scan_en low, which takes the scan inputs of every flop and the test
# enables of the clock gates out of timing. The shift mode times them.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# INGRESS AND STROBE
set_input_delay {*}$core -max 290 [get_ports {ingress_data* ingress_valid*}]
set_input_delay {*}$core -min 0 [get_ports {ingress_data* ingress_valid*}]
set_input_delay {*}$core -max 320 [get_ports sym_strobe]
set_input_delay {*}$core -min 0 [get_ports sym_strobe]

# EGRESS
set_output_delay {*}$core -max 360 [get_ports {egress_data* egress_valid*}]
set_output_delay {*}$core -min 0 [get_ports {egress_data* egress_valid*}]

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# The chain ends are live paths in function, so they keep the ingress and egress budgets.
# Chain 15 carries the APB domain and is timed on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 290 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 360 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 290 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 360 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# The request, address and write data enter the core from the control unit's holding
# registers. The request lands on a two-flop synchronizer and the holding registers are
# stable by the handshake whenever the core captures them, so only the wire is bounded.
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the read-hold register return to the APB side the same way, through a
# two-flop synchronizer and a register that the handshake keeps stable.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ASYNCHRONOUS RESETS
# rst_n asserts asynchronously and is released through its own synchronizer, so only its
# wire to the synchronizer is bounded.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# presetn asserts asynchronously and is released through its own synchronizer, so only its
# wire to the synchronizer is bounded.
set_max_delay $period -ignore_clock_latency -from [get_ports presetn]
# An asynchronous input has no hold relation to any clock.
set_false_path -hold -from [get_ports presetn]
