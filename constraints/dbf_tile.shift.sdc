# CLOCK
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift holds scan_en high: every flop loads its scan input and every clock gate is open,
# so the chains from scan_in to scan_out are the paths that this mode times.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 5 $outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains and functional ports from and to the top, at the shift clock
set_input_delay {*}$outside -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $outputs
set_output_delay {*}$outside -min -10 $outputs
