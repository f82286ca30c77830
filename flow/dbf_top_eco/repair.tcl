source flow/dbf_top/setup.tcl
source flow/dbf_top_eco/edit.tcl

# The routed patch is timed on its extracted parasitics at both corners and repaired on its
# own cone: start cells keep their sizes and places, and only the nets that the patch touched
# take buffers. Ends whose paths run through those nets and come within the margin of hold
# then get delay cells in front of them, as in the release's hold round.
read_views {slow fast}
stage_load $::env(ECO_REPAIR_FROM)
set ::clock_tree_built 1
set block [ord::get_db_block]
set_wires
set_dont_use $repair_dont_use
eco_layers

# The parasitics are read ahead of the constraints, so that the port budgets count from the
# register that sign-off takes, and again after them for the output loads.
set spef $results/$::env(ECO_REPAIR_FROM).spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
read_sdc $func_sdc
foreach corner {slow fast} { read_spef -corner $corner $spef }

# CONE
# Cells that the ECO added so far, and the nets that it rerouted.
set added [dict create]
set touched [dict create]
foreach file $::env(ECO_CHANGES) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        lassign [split $line \t] kind name
        if {$kind eq "added"} { dict set added $name 1 }
        if {$kind eq "rerouted"} { dict set touched $name 1 }
    }
    close $channel
}
set through [get_nets [dict keys $touched]]
puts "ECO repair: [dict size $added] cells added and [dict size $touched] nets rerouted so far"

proc report_cone {file} {
    file delete -force $file
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -through $::through -group_path_count 10 -digits 1 >> $file
        report_checks -path_delay min -corner $corner -through $::through -group_path_count 10 -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
report_cone $reports/eco_repair.before.txt
puts [format "ECO repair: before, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# HOLD ON THE REST
# Every start cell and every net outside the cone is held.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set fill [eco_fill_lift]
global_route -start_incremental
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

# NEW LOADS ON START NETS
# Where the patch hangs new loads on a start net whose paths have little slack, the new loads
# go behind one buffer beside the driver, so that the start paths see a single input again.
set isolate_slack 30                ;# ps
set isolate_cell BUFx2_ASAP7_75t_SL
set isolated 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $added [[$driver getInst] getName]]} continue
    set new_loads {}
    set start_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $added [$load getName]]} {
            if {![string match eco_isolate_* [$load getName]]} { lappend new_loads "[$load getName]/[[$iterm getMTerm] getName]" }
        } else {
            incr start_loads
        }
    }
    if {![llength $new_loads] || !$start_loads} continue
    set paths [find_timing_paths -path_delay max -through [get_nets $name] -slack_max $isolate_slack]
    if {![llength $paths]} continue
    $net setDoNotTouch 0
    lassign [$driver getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $isolate_cell -load_pins [get_pins $new_loads] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_isolate_${isolated}_$::env(ECO_REPAIR_FROM) -net_name eco_isolate_net_${isolated}_$::env(ECO_REPAIR_FROM)
    dict set added eco_isolate_${isolated}_$::env(ECO_REPAIR_FROM) 1
    incr isolated
}
puts "ECO repair: $isolated start nets with new loads behind a buffer"

# SETUP AND LIMITS
set setup_margin 10                 ;# ps, since new nets are timed without wires until routed
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning

# ENDS SHORT OF HOLD
set eco_margin 6                    ;# ps, at each corner, as in the release
set eco_cell_delay 10               ;# ps, of one delay cell at FF
set eco_cell HB1xp67_ASAP7_75t_R
set ends [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -through $through -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max $eco_margin] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
    }
}
puts "ECO repair: [dict size $ends] ends under $eco_margin ps of hold"
set delay_cells 0
dict for {name slack} $ends {
    set count [expr {int(ceil(($eco_margin - $slack) / double($eco_cell_delay)))}]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        puts [format "ECO repair: %s at %.1f ps is a port and is left as it is" $name $slack]
        continue
    }
    foreach net [get_nets -of_objects $pin] { [$block findNet [get_full_name $net]] setDoNotTouch 0 }
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $eco_cell -load_pins $pin -buffer_name eco_delay_${delay_cells}_$::env(ECO_REPAIR_FROM) \
            -net_name eco_delay_net_${delay_cells}_$::env(ECO_REPAIR_FROM)
        incr delay_cells
    }
    puts [format "ECO repair: %s at %.1f ps, %d delay cells" $name $slack $count]
}
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# PLACEMENT AND ROUTING
# Start cells stay locked. Cells that are new, resized or moved lose the wires of all their
# nets.
# Repair may shift a start cell to make room; it goes back to its place.
set locked [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $added $name]} {
        lassign [dict get $before $name] master x y orient
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            puts "ECO repair: start cell $name put back from [$inst getLocation] to $x $y"
            $inst setLocation $x $y
        }
        dict set locked $name [list $x $y $orient [$inst getPlacementStatus]]
    }
}
eco_legalise $locked
set changed {}
set rerouted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[string match FILLER* [lindex $now 0]]} continue
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend rerouted [$net getName] }
    }
}
set rerouted [lsort -unique $rerouted]
set displaced [eco_fill_return $fill $changed ECO_REPAIR_FILLER_]
eco_route $rerouted eco_repair
stage_save $::env(ECO_REPAIR_TO)

# RECORD
set channel [open $results/eco_$::env(ECO_REPAIR_TO)_changes.tsv w]
foreach inst $changed {
    set name [$inst getName]
    set kind [expr {[dict exists $before $name] ? "resized" : "added"}]
    if {[dict exists $added $name]} { set kind "changed" }
    puts $channel "$kind\t$name\t[[$inst getMaster] getName]"
}
foreach name $displaced { puts $channel "displaced_fill\t$name\t-" }
foreach name $rerouted { puts $channel "rerouted\t$name\t-" }
close $channel
puts [format "ECO repair: %d cells new or changed, %d delay cells, %d nets rerouted, %d fill cells displaced" \
    [llength $changed] $delay_cells [llength $rerouted] [llength $displaced]]

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$::env(ECO_REPAIR_TO).spef
foreach corner {slow fast} { read_spef -corner $corner $results/$::env(ECO_REPAIR_TO).spef }
set through [get_nets -quiet [concat [dict keys $touched] $rerouted]]
report_cone $reports/eco_repair.after_$::env(ECO_REPAIR_TO).txt
puts [format "ECO repair: after, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
