# INGRESS DISTANCE
# Distance from each ingress edge register to its port, and from the port to the register's
# clock leaf buffer, in the final top.
read_db $::env(INGRESS_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set distances {}
set facing 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match fakeregfile* [[$inst getMaster] getName]]} {
        lappend macros [$inst getBBox]
    }
}
set farthest {}
foreach inst [$block getInsts] {
    if {![regexp {^u_ingress\.edge_(data|valid)\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} continue
    set port [$block findBTerm "ingress_$kind\[$bit\]"]
    set pin [$port getBBox]
    set box [$inst getBBox]
    set distance [expr {(abs([$box xCenter] - [$pin xMax]) + abs([$box yCenter] - [$pin yCenter])) / double($micron)}]
    lappend distances $distance
    foreach macro $macros {
        if {[$pin yCenter] >= [$macro yMin] && [$pin yCenter] <= [$macro yMax] && [$macro xMin] < 20 * $micron} { incr facing }
    }
    if {![llength $farthest] || $distance > [lindex $farthest 0]} { set farthest [list $distance [$inst getName]] }
}
if {![llength $distances]} {
    puts "FAIL ingress distance: no edge registers"
    exit 1
}
set sorted [lsort -real $distances]
set count [llength $sorted]
set median [lindex $sorted [expr {$count / 2}]]
set within 0
foreach distance $sorted { if {$distance <= 3.0} { incr within } }
puts [format "ingress edge registers: %d, %d with a port facing a macro, median %.1f um, farthest %.1f um (%s), %d within 3 um" \
    $count $facing $median {*}$farthest $within]
