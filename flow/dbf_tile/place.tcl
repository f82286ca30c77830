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

# SPARE CELLS
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $micron}]
set core_y [expr {double([$core yMin]) / $micron}]
set core_width [expr {double([$core dx]) / $micron}]
set core_height [expr {double([$core dy]) / $micron}]
set anchors {}
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        lappend anchors [list [expr {$core_x + ($column + 0.5) * $core_width / $spare_columns}] \
            [expr {$core_y + ($row + 0.5) * $core_height / $spare_rows}]]
    }
}
spares_place $anchors

estimate_parasitics -placement
repair_design
detailed_placement
spares_lock
spares_block_short $spare_reach 4 20 0.54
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
