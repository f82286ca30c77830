source flow/dbf_tile/setup.tcl

tile_open 3_place {slow SS fast FF}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's upper levels are routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}$::env(FLOW_CTS_ARGS)

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that port delays count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
tile_constraints
estimate_parasitics -placement
report_clock_skew > $reports/4_cts.clock.txt
report_clock_latency >> $reports/4_cts.clock.txt

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_cts
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_cts.hold.txt
stage_save 4_cts
