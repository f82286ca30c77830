source flow/dbf_top/setup.tcl

# Repair works on global-route estimates, and the extracted layout still shows a few ends
# under the setup margin at SS and short of hold at FF, most of the latter at macro inputs.
# This round times the routed layout on its extracted parasitics in function, swaps thresholds
# on the setup paths and puts delay cells in front of the hold ends only. Shift
# times the same scan inputs with the same hold. It also gives scan-enable loads that placement
# carried far from their leaf the nearest leaf.
read_views {slow fast}
stage_load 5_route
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wires

# PARASITICS
# They are read ahead of the constraints, so that the port budgets count from the register
# that sign-off takes, and again after them for the output loads.
foreach corner {slow fast} { read_spef -corner $corner $results/5_route.spef }
read_sdc $func_sdc
foreach corner {slow fast} { read_spef -corner $corner $results/5_route.spef }

# SETUP SWAPS
# Ends that the extracted layout reads under the setup margin at SS take the SLVT twins of the
# cells on their worst path. A swap keeps the footprint and the pins, so no wire changes, and
# the hold round below pads any end that the faster cells take under its margin.
set eco_setup_margin 12             ;# ps, at SS
set swapped 0
for {set round 0} {$round < 3} {incr round} {
    set swaps [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(.+_ASAP7_75t_)(L|R)$} [get_property $cell ref_name] -> stem]} continue
            if {[regexp {^(TIE|ICG)} [get_property $cell ref_name]]} continue
            dict set swaps [get_full_name $cell] ${stem}SL
        }
    }
    if {![dict size $swaps]} break
    dict for {name master} $swaps { replace_cell [get_cells $name] $master }
    incr swapped [dict size $swaps]
    puts [format "setup ECO round %d: %d cells to SLVT, setup WNS %.1f ps" $round [dict size $swaps] [sta::worst_slack -max]]
}
puts "setup ECO: $swapped cells to SLVT"

# ENDS SHORT OF HOLD
set eco_cell_delay 10               ;# ps, of one delay cell at FF
set eco_cell HB1xp67_ASAP7_75t_R
set ends [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max $eco_hold_margin] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
    }
}
puts "hold ECO: [dict size $ends] ends under $eco_hold_margin ps"

# INCREMENTAL ROUTING
remove_fillers
global_route -start_incremental

# SCAN ENABLE LEAVES
# The enable tree is built before the timing-driven placement, which can carry a flop far from
# its leaf (200 um, 0.54 ns of slew at its enable pin). Such a flop moves to the leaf whose
# buffer stands nearest.
set eco_leaf_reach 30               ;# um, from a leaf's buffer to its farthest load
set eco_leaf_loads 36               ;# loads a leaf may take on; at 86 the slew was 0.35 ns
set leaves {}
foreach net [$block getNets] {
    if {[string match scan_en_tree_0_*_net [$net getName]]} { lappend leaves $net }
}
set leaf_places {}
set leaf_loads [dict create]
foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    lappend leaf_places [list $net $x $y]
    dict set leaf_loads [$net getName] [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
}
set moved_loads 0
set rerouted {}
foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $eco_leaf_reach * $dbu} continue
        set nearest ""
        foreach candidate [lsort -integer -index 0 [lmap place $leaf_places {
            list [expr {abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y)}] [lindex $place 0]
        }]] {
            set leaf [lindex $candidate 1]
            if {$leaf eq $net} break
            if {[dict get $leaf_loads [$leaf getName]] < $eco_leaf_loads} {
                set nearest $leaf
                break
            }
        }
        if {$nearest eq ""} continue
        dict incr leaf_loads [$net getName] -1
        dict incr leaf_loads [$nearest getName]
        foreach touched [list $net $nearest] {
            $touched setDoNotTouch 0
            lappend rerouted $touched
        }
        $iterm disconnect
        $iterm connect $nearest
        incr moved_loads
        puts "scan enable ECO: [[$iterm getInst] getName] from [$net getName] to [$nearest getName]"
    }
}
puts "scan enable ECO: $moved_loads loads moved"

# Loads that no leaf stands near get leaves of their own, fed by the net above the nearest one.
set added_leaves 0
set far {}
foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $eco_leaf_reach * $dbu} { lappend far [list $iterm $x $y $net] }
    }
}
while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach load $far {
        lassign $load iterm x y
        if {[llength $group] < $scan_en_fanout && abs($x - $first_x) + abs($y - $first_y) <= $eco_leaf_reach * $dbu} {
            lappend group $load
        } else {
            lappend rest $load
        }
    }
    set far $rest
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group])}]
    set feeder [[[[lindex $group 0 3] getFirstOutput] getInst] findITerm A]
    set upper [$feeder getNet]
    set name scan_en_eco_leaf_$added_leaves
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $scan_en_buffers 0]] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $upper setDoNotTouch 0
    lappend rerouted $upper $output
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $output
    foreach load $group {
        set iterm [lindex $load 0]
        [$iterm getNet] setDoNotTouch 0
        lappend rerouted [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
    }
    incr added_leaves
}
puts "scan enable ECO: $added_leaves leaves added"

# DELAY CELLS
# Cells stay where they stand; only the new delay cells and leaves are legalised.
set added 0
dict for {name slack} $ends {
    set count [expr {int(ceil(($eco_hold_margin - $slack) / double($eco_cell_delay)))}]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        puts [format "hold ECO: %s at %.1f ps is a port and is left to the flow" $name $slack]
        continue
    }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $eco_cell -load_pins $pin -buffer_name eco_hold_$added -net_name eco_hold_net_$added
        incr added
    }
    puts [format "hold ECO: %s at %.1f ps, %d delay cells" $name $slack $count]
}
set moved {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {^(eco_hold_|scan_en_eco_leaf_)} [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend moved $inst
    }
}
detailed_placement
foreach inst $moved { $inst setPlacementStatus PLACED }

# ROUTING
# The nets of every new cell and of every moved enable load lose their wires and are routed
# again.
foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
    if {![regexp {^(eco_hold_|scan_en_eco_leaf_)} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/5_eco.drc.rpt -verbose 1
check_antennas -report_file $reports/5_eco.antenna.rpt
filler_placement [concat {*}[lmap vt $vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement
drt::check_drc -output_file $reports/5_eco.check.rpt
puts "hold ECO: $added delay cells"
stage_save 5_eco

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_eco.spef
foreach corner {slow fast} { read_spef -corner $corner $results/5_eco.spef }
report_stage 5_eco_extracted
file delete -force $reports/5_eco.corners.txt
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -group_path_count 5 -digits 1 >> $reports/5_eco.corners.txt
}

# PORT PATHS
# The worst setup and hold path of each port group, with the clock path of the register that
# its budget counts from.
set port_report $reports/5_eco.ports.txt
file delete -force $port_report
foreach corner {slow fast} {
    foreach {direction ports} {
        -from {ingress_data* ingress_valid*}
        -from sym_strobe
        -from scan_in*
        -to {egress_data* egress_valid*}
        -to scan_out*
    } {
        report_checks -path_delay min_max -corner $corner $direction [get_ports $ports] \
            -format full_clock_expanded -digits 1 >> $port_report
    }
}
