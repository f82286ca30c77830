source flow/dbf_top/setup.tcl
source flow/dbf_top_eco/edit.tcl

# The routed patch is timed on its extracted parasitics at both corners. Ends whose paths run
# through a rerouted net and come within the margin of hold get delay cells in front of them,
# as in the release's hold round; setup is only reported here, and a miss stops the stage.
read_views {slow fast}
stage_load 2_route
set ::clock_tree_built 1
set block [ord::get_db_block]
set_wires
eco_layers

# The parasitics are read ahead of the constraints, so that the port budgets count from the
# register that sign-off takes, and again after them for the output loads.
foreach corner {slow fast} { read_spef -corner $corner $results/2_route.spef }
read_sdc $func_sdc
foreach corner {slow fast} { read_spef -corner $corner $results/2_route.spef }

# TOUCHED NETS
set touched {}
set channel [open $results/eco_changes.tsv]
foreach line [split [read $channel] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "rerouted"} { lappend touched $name }
}
close $channel
set through [get_nets $touched]
puts "ECO repair: [llength $touched] rerouted nets"

# SETUP
set setup_misses 0
set report $reports/eco_repair.paths.txt
file delete -force $report
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -through $through -group_path_count 5 -digits 1 >> $report
    report_checks -path_delay min -corner $corner -through $through -group_path_count 5 -digits 1 >> $report
    foreach path [find_timing_paths -path_delay max -corner $corner -through $through -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max 0] {
        puts [format "ECO repair: setup miss at %s, %.1f ps (%s)" [get_full_name [get_property $path endpoint]] \
            [get_property $path slack] $corner]
        incr setup_misses
    }
}
if {$setup_misses} { error "ECO repair: $setup_misses setup misses through rerouted nets, see $report" }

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

set added 0
set rerouted {}
set new_cells {}
set displaced {}
if {[dict size $ends]} {
    set places [eco_places]
    set fill [eco_fill_lift]
    global_route -start_incremental
    dict for {name slack} $ends {
        set count [expr {int(ceil(($eco_margin - $slack) / double($eco_cell_delay)))}]
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            puts [format "ECO repair: %s at %.1f ps is a port and is left as it is" $name $slack]
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $eco_cell -load_pins $pin -buffer_name eco_delay_$added -net_name eco_delay_net_$added
            incr added
        }
        puts [format "ECO repair: %s at %.1f ps, %d delay cells" $name $slack $count]
    }
    foreach inst [$block getInsts] {
        if {![string match eco_delay_* [$inst getName]]} continue
        lappend new_cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend rerouted [$net getName] }
        }
    }
    eco_legalise $places
    set displaced [eco_fill_return $fill $new_cells ECO_REPAIR_FILLER_]
    eco_route [lsort -unique $rerouted] eco_repair
}
stage_save 3_repair

# RECORD
set channel [open $results/eco_repair_changes.tsv w]
foreach inst $new_cells { puts $channel "added\t[$inst getName]\t[[$inst getMaster] getName]" }
foreach name $displaced { puts $channel "displaced_fill\t$name\t-" }
foreach name [lsort -unique $rerouted] { puts $channel "rerouted\t$name\t-" }
close $channel
puts "ECO repair: $added delay cells, [llength $displaced] fill cells displaced"
