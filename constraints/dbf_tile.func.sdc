# CLOCK
# The core clock runs at 0.666 ns. CORE_PERIOD_PS in the environment rates a finished layout
# at another period, as the specification's 0.714 ns.
set period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 666}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Function holds scan_en low, which takes the scan inputs of every flop and the test
# enables of the clock gates out of timing. The shift mode times them.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
set_load 5 $outputs

# PORT BUDGETS
# Both ends are registers in the spine, so each side of the boundary gets 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pair registers, configuration bus, reset and scan chains from the top
set_input_delay {*}$outside -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$outside -min 20 $inputs

# combiner capture registers and the configuration read-back
set_output_delay {*}$outside -max [expr {0.40 * $period}] $outputs
set_output_delay {*}$outside -min -10 $outputs
