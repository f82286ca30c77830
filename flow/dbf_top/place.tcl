source flow/dbf_top/setup.tcl
source flow/common/scan.tcl
source flow/dbf_top/scan.tcl
source flow/common/spares.tcl

read_views
stage_load 2_floorplan
read_sdc $func_sdc
set_wires

# FIRST PLACEMENT
# A wire-length placement gives the chains their order and the enable tree its groups.
global_placement -density $place_density
report_stage 3_1_global

# EDGE REGISTERS
# The ingress registers belong at the west edge, so that the spine stage carries the data east
# with a whole cycle and the port path keeps its budget. The first placement drew those of the
# far columns up to 270 um east, toward their delay lines. Each goes beside its port, is
# legalized there and locked for the timing-driven placement.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set edge_registers {}
foreach inst [$block getInsts] {
    if {![regexp {^u_ingress\.edge_(data|valid)\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} continue
    set box [[$block findBTerm "ingress_$kind\[$bit\]"] getBBox]
    $inst setLocation [expr {[$box xMax] + round($edge_register_offset * $micron)}] [$box yCenter]
    lappend edge_registers $inst
}
detailed_placement
foreach inst $edge_registers { $inst setPlacementStatus LOCKED }
puts "edge registers: [llength $edge_registers] locked beside their ports"

# SCAN CHAINS
stitch_top_chains
buffer_tree [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_ports scan_en]]]] \
    $scan_en_fanout $scan_en_buffers

# PORT BUFFERS
# scan_en is under case analysis, which the port buffering skips, and has its tree above.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density -incremental
foreach inst $edge_registers { $inst setPlacementStatus PLACED }

# SPARE CELLS
# The level's settings place the clusters from the places of the tile rows, the macros and
# the strip east of the tiles, which are read here.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} { lappend tiles [$inst getBBox] }
    if {$master eq $sram_master} { lappend srams [$inst getBBox] }
}
set die_top [expr {double([[$block getDieArea] dy]) / $micron}]
set spine_south 0
set spine_north $die_top
set columns {}
foreach box $tiles {
    set south [expr {double([$box yMin]) / $micron}]
    set north [expr {double([$box yMax]) / $micron}]
    if {$south > $die_top / 2} {
        set spine_north [expr {min($spine_north, $south)}]
        lappend columns [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
    } else {
        set spine_south [expr {max($spine_south, $north)}]
    }
}
set columns [lsort -real -index 0 $columns]
set macro_south 1e9
set macro_north 0
foreach box $srams {
    set macro_south [expr {min($macro_south, double([$box yMin]) / $micron)}]
    set macro_north [expr {max($macro_north, double([$box yMax]) / $micron)}]
}
set core [$block getCoreArea]
set strip [list [expr {[lindex $columns end 1] + $keepout_clearance}] [expr {double([$core yMin]) / $micron}] \
    [expr {double([$core xMax]) / $micron}] [expr {$die_top - $keepout_size}]]
spares_place [spare_anchors [dict create columns $columns spine [list $spine_south $spine_north] \
    macros [list $macro_south $macro_north] macro_height [expr {double([[lindex $srams 0] dy]) / $micron}] strip $strip]]

# REVISION TIES
# Each bit's tie gets a tie of the other level beside it, so that a change of metal and via
# alone flips the bit. Neither is touched by repair.
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {![regexp {u_revision.*gen_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
    set level [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "LO" : "HI"}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
    $inst setDoNotTouch 1
    set other [odb::dbInst_create $block [$db findMaster TIE${level}x1$spare_flavour] spare_revision_$bit]
    lassign [$inst getLocation] x y
    spare_fix $other $x $y
}
global_connect

estimate_parasitics -placement
repair_design
detailed_placement
spares_lock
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
