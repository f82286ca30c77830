source flow/dbf_top/setup.tcl
source flow/common/scan.tcl
source flow/dbf_top/scan.tcl

read_views
stage_load 2_floorplan
read_sdc $func_sdc
set_wires

# FIRST PLACEMENT
# A wire-length placement gives the chains their order and the enable tree its groups.
global_placement -density $place_density
report_stage 3_1_global

# SCAN CHAINS
stitch_top_chains
buffer_tree [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_ports scan_en]]]] \
    $scan_en_fanout $scan_en_buffers

# PORT BUFFERS
# scan_en is under case analysis, which the port buffering skips, and has its tree above.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
repair_design
detailed_placement
report_stage 3_2_design

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 3_3_place
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $reports/3_3_place.paths.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
stage_save 3_place

# CONGESTION
# A trial global route reads the congestion of the placed design; its guides are not kept.
global_route -verbose -allow_congestion -congestion_report_file $reports/3_3_place.congestion.rpt
