source flow/dbf_tile/setup.tcl
source flow/common/scan.tcl
source flow/common/slice.tcl

tile_open 2_floorplan {slow SS}
set block [ord::get_db_block]

# SLICE COLUMNS
source flow/dbf_tile/slice_plan.tcl
slice_place $results/slice_plan.csv

# FIRST PLACEMENT
global_placement -density 0.75

# SCAN CHAINS
# Four chains of equal length, one to each quarter of the core, ordered by where the first
# placement put the flops.
set flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]
set row_band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
foreach chain [scan_order_by_location $flops 4 $row_band] {
    set index [expr {[llength $chains] / 3}]
    lappend chains "scan_in\[$index\]" "scan_out\[$index\]" $chain
}
scan_stitch $chains

# PORT BUFFERS
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density 0.75 -skip_initial_place
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_stage 3_place_design

# SETUP REPAIR
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 3_place
stage_save 3_place

# CONGESTION
global_route -allow_congestion -congestion_report_file $reports/3_place.congestion.rpt -verbose
