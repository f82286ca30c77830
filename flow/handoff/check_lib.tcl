source flow/common/kit.tcl

set corner $::env(CHECK_CORNER)
set vts {L R SL}
set tile_lib $::env(CHECK_TILE_LIB)
set tile_master $::env(CHECK_TILE)
set sram_master fakeregfile_64x64
set failed 0

proc result {item ok text} {
    puts [format "%s %-13s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} { incr ::failed }
}

# DESIGN
kit_read_lef $vts
read_lef $platform/lef/$sram_master.lef
read_lef $::env(CHECK_TILE_LEF)
foreach file [kit_liberty [dict get {slow SS typical TT fast FF} $corner] $vts] { read_liberty $file }
# The macro has a typical view only, which serves every corner.
read_liberty $platform/lib/NLDM/$sram_master.lib
read_liberty $tile_lib
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# LINKED CELLS
set cells [get_cells *]
set unlinked {}
foreach cell $cells {
    if {[$cell liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $cell] }
}
result linked [expr {[llength $cells] > 0 && $unlinked eq ""}] \
    "[llength $cells] cells, [llength $unlinked] without a timing model [join [lrange $unlinked 0 9]]"

# TILE PINS
set model [get_lib_cells -quiet */$tile_master]
if {[llength $model] != 1} {
    result model 0 "[llength $model] library cells named $tile_master"
    exit 1
}
set tiles [get_cells -quiet -filter "ref_name == $tile_master" *]
set bare {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {[$pin liberty_port] eq "NULL"} { lappend bare [get_full_name $pin] }
    }
}
result tile_pins [expr {[llength $tiles] == 12 && $bare eq ""}] \
    "[llength $tiles] tiles, [llength $bare] pins missing from [get_full_name $model] [join [lrange $bare 0 9]]"

# TILE ARCS
# The two clock tree path groups give the model's insertion delay and make no graph edge.
set channel [open $tile_lib]
set groups [regexp -all {\mtiming\s*\(\s*\)\s*\{} [read $channel]]
close $channel
set arcs {}
set timed {}
foreach arc [get_timing_edges -of_objects $model] {
    set from [get_name [$arc from]]
    set to [get_name [$arc to]]
    set role [$arc role]
    if {[string match "* clock tree path" $role]} { continue }
    dict incr arcs "$from $to $role"
    dict set timed $from 1
    dict set timed $to 1
}
set read_count [llength [get_timing_edges -of_objects $model]]
result arcs_read [expr {$groups > 0 && $read_count == $groups}] \
    "[file tail $tile_lib] has $groups timing groups, $read_count read"

set missing {}
foreach tile $tiles {
    set found {}
    foreach edge [get_timing_edges -of_objects $tile] {
        dict incr found "[get_name [$edge from_pin]] [get_name [$edge to_pin]] [$edge role]"
    }
    dict for {key count} $arcs {
        if {![dict exists $found $key] || [dict get $found $key] != $count} {
            lappend missing "[get_full_name $tile] $key"
        }
    }
}
result arcs_found [expr {[dict size $arcs] > 0 && $missing eq ""}] \
    "[dict size $arcs] distinct arcs of the model on each tile, [llength $missing] not found [join [lrange $missing 0 4] ", "]"

# Every signal port of the model takes part in some arc, less the ports that the model's mode
# holds constant.
set untimed {}
foreach pin [get_pins -of_objects [lindex $tiles 0]] {
    set name [get_name [$pin liberty_port]]
    if {[dict exists $timed $name] || [lsearch -exact $::env(CHECK_UNTIMED) $name] >= 0} { continue }
    lappend untimed $name
}
result ports_timed [expr {$untimed eq ""}] "ports of the model without an arc: [expr {$untimed eq "" ? "none" : [join $untimed]}]"

# TIMING
# Slack is reported and not judged here, since sign-off judges it.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
kit_wire_rc
read_spef $::env(CHECK_SPEF)

set through 0
set open {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {[lsearch -exact $::env(CHECK_UNTIMED) [get_name [$pin liberty_port]]] >= 0} { continue }
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq "-INF"} { lappend open [get_full_name $pin] } else { incr through }
    }
}
result timed [expr {$through > 0 && $open eq ""}] "$through tile pins on a timed path, [llength $open] on none [join [lrange $open 0 9]]"

puts "timing at $corner:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -through [get_pins -of_objects $tiles -filter "direction == output"] -format end -digits 1

puts "check_lib: $corner: $failed checks failed"
exit [expr {$failed ? 1 : 0}]
