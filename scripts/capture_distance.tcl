# CAPTURE DISTANCE
# Distance from each combiner capture register to the tile pin that its data comes from,
# in the final top.
read_db $::env(CAPTURE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The capture registers clear on reset through a gate in front of D, so the trace passes
# through buffers and two-input gates.
proc source_pin {iterm {depth 0}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 4} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "dbf_tile"} { return $driver }
    if {![regexp {^(BUF|HB|AND2)} $master]} { return "" }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        set found [source_pin $input [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

set worst [dict create]
set count 0
set over 0
foreach inst [$block getInsts] {
    if {![regexp {^u_combiner\.capture_(data|valid)\\?\[(\d+)\\?\]} [$inst getName]]} continue
    set pin [source_pin [$inst findITerm D]]
    if {$pin eq ""} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set distance [expr {(abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)) / double($micron)}]
    set tile [[$pin getInst] getName]
    if {![dict exists $worst $tile] || $distance > [lindex [dict get $worst $tile] 0]} {
        dict set worst $tile [list $distance [$inst getName]]
    }
    incr count
    if {$distance > $::env(CAPTURE_LIMIT)} { incr over }
}
foreach tile [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $tile] distance name
    puts [format "capture %s: farthest %.1f um, %s" $tile $distance $name]
}
puts [format "capture registers: %d traced, %d farther than %s um from their tile pin" $count $over $::env(CAPTURE_LIMIT)]
