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
# The spine's clusters stand level with the middles of the south and north macro rows, at
# each tile column's centre (the delay-line logic between the macros' pin edges) and at each
# channel's centre (between the backs of two columns' macros). That keeps them off the
# register bands in front of the tile pins and off the centre line, where the combiner runs
# east, which are the spine's most crowded edges at global route. The ingress at
# the west end gets a column of its own in the bands and on the centre line, and the strip
# east of the tiles a grid.
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} { lappend tiles [$inst getBBox] }
    if {$master eq $sram_master} { lappend srams [$inst getBBox] }
}
set spine_south 0
set spine_north $die_height
set column_centres {}
foreach box $tiles {
    set south [expr {double([$box yMin]) / $micron}]
    set north [expr {double([$box yMax]) / $micron}]
    if {$south > $die_height / 2} {
        set spine_north [expr {min($spine_north, $south)}]
        lappend column_centres [list [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
    } else {
        set spine_south [expr {max($spine_south, $north)}]
    }
}
set column_centres [lsort -real -index 0 $column_centres]
set macro_south 1e9
set macro_north 0
foreach box $srams {
    set macro_south [expr {min($macro_south, double([$box yMin]) / $micron)}]
    set macro_north [expr {max($macro_north, double([$box yMax]) / $micron)}]
}
set sram_half [expr {double([[lindex $srams 0] dy]) / $micron / 2}]
set spine_rows [list [expr {$macro_south + $sram_half}] [expr {$macro_north - $sram_half}]]
set ingress_rows [list [expr {($spine_south + $macro_south) / 2}] [expr {($spine_south + $spine_north) / 2}] \
    [expr {($macro_north + $spine_north) / 2}]]
set anchors {}
foreach y $ingress_rows { lappend anchors [list [lindex $column_centres 0 0] $y] }
set spare_columns {}
set previous_east {}
foreach column $column_centres {
    lassign $column west east
    if {$previous_east ne ""} { lappend spare_columns [expr {($previous_east + $west) / 2}] }
    lappend spare_columns [expr {($west + $east) / 2}]
    set previous_east $east
}
foreach x $spare_columns {
    foreach y $spine_rows { lappend anchors [list $x $y] }
}

set core [$block getCoreArea]
set strip_west [expr {$previous_east + $keepout_clearance}]
set strip_east [expr {double([$core xMax]) / $micron}]
set strip_south [expr {double([$core yMin]) / $micron}]
set strip_north [expr {$die_height - $keepout_size}]
set strip_columns 3
set strip_rows 7
for {set column 0} {$column < $strip_columns} {incr column} {
    for {set row 0} {$row < $strip_rows} {incr row} {
        lappend anchors [list [expr {$strip_west + ($column + 0.5) * ($strip_east - $strip_west) / $strip_columns}] \
            [expr {$strip_south + ($row + 0.5) * ($strip_north - $strip_south) / $strip_rows}]]
    }
}
spares_place $anchors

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
