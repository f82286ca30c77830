set platform $::env(PLATFORM_DIR)
set corner $::env(REPORT_CORNER)
set vts {L R SL}
set kit [dict get {slow SS fast FF} $corner]

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(TILE_LEF)
foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit}_nldm_${date}.lib*] { read_liberty $file }
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(TILE_LIB)
read_def $::env(REPORT_DEF)

set ::clock_tree_built 1
read_sdc constraints/dbf_top.func.sdc
source $platform/setRC.tcl
if {$::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# TILE INSERTION DELAY
# The tile's model gives the latest way from its clock pin to its registers as a table of the
# pin's slew. The rising edge is taken, as every register samples on it.
proc tile_insertion {file slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "clock_report: no max_clock_tree_path in $file"
    }
    set start [string first "lu_table_template($template)" $text]
    regexp -start $start {index_1\("([^"]+)"\)} $text -> index
    set xs [split $index ,]
    set ys [split $values ,]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        if {$slew <= [lindex $xs $i] || $i == [llength $xs] - 1} {
            set x0 [lindex $xs [expr {$i - 1}]]
            set x1 [lindex $xs $i]
            set y0 [lindex $ys [expr {$i - 1}]]
            set y1 [lindex $ys $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}

# SINKS
set groups {registers {} macros {} tile_pins {} tiles {} apb {}}
foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set name [get_full_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict lappend groups [expr {$name eq "pclk" ? "apb" : "registers"}] [list [get_full_name $pin] $early $arrival]
}
foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
    dict lappend groups macros [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach pin [get_pins u_tile_*/clk] {
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[catch {get_property $pin slew_max_rise} slew]} { set slew 0.0 }
    set insertion [tile_insertion $::env(TILE_LIB) $slew]
    dict lappend groups tile_pins [list [get_full_name $pin] $early $arrival]
    dict lappend groups tiles [list "[get_full_name $pin] +[format %.1f $insertion]" \
        [expr {$early + $insertion}] [expr {$arrival + $insertion}]]
}

# REPORT
proc summary {sinks} {
    set lates [lmap sink $sinks { lindex $sink 2 }]
    set earlies [lmap sink $sinks { lindex $sink 1 }]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    set latest [lindex [lsort -real -index 2 $sinks] end]
    set earliest [lindex [lsort -real -index 1 $sinks] 0]
    list [llength $sinks] [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] $mean \
        [lindex $earliest 0] [lindex $latest 0]
}

puts "CLOCK REPORT corner $corner, [expr {$::env(REPORT_SPEF) ne "" ? "extracted" : "estimated"}] parasitics, ps"
puts [format "%-10s %6s %8s %8s %8s %8s" group sinks earliest latest mean spread]
set means {}
foreach group {registers macros tile_pins tiles apb} {
    set sinks [dict get $groups $group]
    if {![llength $sinks]} continue
    lassign [summary $sinks] count earliest latest mean first last
    dict set means $group $mean
    puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group $count $earliest $latest $mean [expr {$latest - $earliest}]]
}
puts [format "tiles' registers against the top's, by mean: %+.1f ps" [expr {[dict get $means tiles] - [dict get $means registers]}]]
puts [format "macros against the top's registers, by mean: %+.1f ps" [expr {[dict get $means macros] - [dict get $means registers]}]]
foreach group {registers macros tiles} {
    lassign [summary [dict get $groups $group]] count earliest latest mean first last
    puts "$group: earliest $first, latest $last"
}
puts "tile clock pins, arrival and insertion of the model:"
foreach sink [dict get $groups tiles] pin [dict get $groups tile_pins] {
    puts [format "  %-28s pin %6.1f, registers %6.1f" [lindex $sink 0] [lindex $pin 2] [lindex $sink 2]]
}
