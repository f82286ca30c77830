source flow/common/kit.tcl

# SESSION
# TRIAL_LEVEL is tile or top, TRIAL_STAGE a saved stage, TRIAL_CORNER slow or fast, and
# TRIAL_SPEF the extracted parasitics of a routed stage.
set level $::env(TRIAL_LEVEL)
set stage $::env(TRIAL_STAGE)
set corner $::env(TRIAL_CORNER)
set out $::env(TRIAL_OUT)
set spef [expr {[info exists ::env(TRIAL_SPEF)] ? $::env(TRIAL_SPEF) : ""}]
set build [expr {$level eq "tile" ? "build/dbf_tile" : "build/dbf_top"}]
set vts {L R SL}
set_thread_count 4
file mkdir [file dirname $out]

# VIEWS
foreach file [kit_liberty [dict get {slow SS fast FF} $corner] $vts] { read_liberty $file }
if {$level eq "top"} {
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty build/dbf_tile/views/dbf_tile_$corner.lib
}
read_db $build/$stage.odb

if {![string match 3_* $stage]} { set ::clock_tree_built 1 }
read_sdc [expr {$level eq "tile" ? "constraints/dbf_tile.func.sdc" : "constraints/dbf_top.func.sdc"}]
if {$level eq "tile" && ![string match 3_* $stage]} { set_propagated_clock [all_clocks] }
kit_wire_rc
if {![string match 3_* $stage]} { set_wire_rc -clock -layer M5 }
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# CLASSES
# A failing path is sorted by where it starts and ends, in the order below.
proc is_port {pin} { expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0} }

proc master_of {pin} {
    if {[is_port $pin]} { return "" }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc pin_or_port {name} {
    set ports [get_ports -quiet $name]
    if {[llength $ports]} { return $ports }
    return [get_pins $name]
}

proc path_class {level start end} {
    set from [get_full_name $start]
    set to [get_full_name $end]
    if {$level eq "tile"} {
        if {[is_port $start]} { return tile_inputs }
        if {[is_port $end]} { return tile_outputs }
        if {[regexp {recursion_\w+\.product_} $to]} { return recursion_product }
        if {[regexp {recursion_\w+\.y} $to]} { return recursion_sum }
        if {[regexp {section_\w+\.product_} $to]} { return section_product }
        if {[regexp {section_\w+\.result} $to]} { return section_sum }
        return other
    }
    if {[is_port $end] && [string match scan_out* $to]} { return scan_outputs }
    if {[is_port $start] && [regexp {^(ingress_|sym_strobe)} $from]} { return ingress_strobe }
    if {[is_port $start] && [string match scan_in* $from]} { return scan_inputs }
    if {[is_port $end] && [string match egress_* $to]} { return combiner_egress }
    if {[master_of $start] eq "fakeregfile_64x64"} { return sram_read }
    if {[regexp {u_config_bus} $from] || [regexp {u_config_bus} $to]} { return configuration }
    if {[regexp {u_control} $from] || [regexp {u_control} $to]} { return control }
    if {[master_of $end] eq "dbf_tile"} { return window_to_tiles }
    if {[master_of $start] eq "dbf_tile"} { return gather }
    if {[string match *u_combiner* $from] && [string match *u_combiner* $to]} { return combiner_egress }
    if {[regexp {u_window\.read_address} $to]} { return read_address }
    if {[master_of $end] eq "fakeregfile_64x64"} { return sram_write }
    return other
}

# FAILING ENDPOINTS
# Every endpoint below TRIAL_SLACK ps is sorted, so that classes near the margin show too. The
# negative total counts the failing ones alone.
set check [expr {$corner eq "slow" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $check -group_path_count 200000 -endpoint_path_count 1 -slack_max $::env(TRIAL_SLACK)]
set counts {}
set failing {}
set totals {}
set worst {}
set endpoints [open $out.endpoints.tsv w]
puts $endpoints "class\tslack_ps\tstart\tend"
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set class [path_class $level $start $end]
    puts $endpoints [format "%s\t%.2f\t%s\t%s" $class $slack [get_full_name $start] [get_full_name $end]]
    dict incr counts $class
    if {$slack < 0} { dict incr failing $class } elseif {![dict exists $failing $class]} { dict set failing $class 0 }
    set negative [expr {min($slack, 0.0)}]
    dict set totals $class [expr {[dict exists $totals $class] ? [dict get $totals $class] + $negative : $negative}]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack [get_full_name $start] [get_full_name $end]]
    }
}

close $endpoints

# REPORT
set channel [open $out.tsv w]
puts $channel "class\tfailing\tbelow_$::env(TRIAL_SLACK)_ps\tworst_ps\ttns_ps\tstart\tend"
foreach class [lsort [dict keys $counts]] {
    lassign [dict get $worst $class] slack from to
    puts $channel [format "%s\t%d\t%d\t%.1f\t%.1f\t%s\t%s" $class [dict get $failing $class] \
        [dict get $counts $class] $slack [dict get $totals $class] $from $to]
}
close $channel

set text $out.paths.txt
file delete -force $text
foreach class [lsort [dict keys $counts]] {
    lassign [dict get $worst $class] slack from to
    set channel [open $text a]
    puts $channel "CLASS $class: [dict get $counts $class] endpoints, worst [format %.1f $slack] ps"
    close $channel
    report_checks -path_delay $check -from [pin_or_port $from] -to [pin_or_port $to] -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 >> $text
}
puts [format "trial %s %s %s: %d endpoints below %s ps, %d failing, worst %.1f ps" $level $stage $corner \
    [llength $paths] $::env(TRIAL_SLACK) [sta::endpoint_violation_count $check] [sta::worst_slack -$check]]
