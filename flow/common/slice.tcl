# SLICE PLAN
# Places each listed register at its site and locks it there, so that placement, repair and
# the clock tree build around the bit-ordered columns. The file is CSV with a head line and
# the columns instance, row, site; row and site count from the core's lower left corner.
proc slice_place {file} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set origin [[lindex $rows 0] getOrigin]
    set height [[[lindex $rows 0] getSite] getHeight]
    set width [[[lindex $rows 0] getSite] getWidth]
    set bottom [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
    set left [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 0 }]]
    foreach row $rows { set orient([expr {([lindex [$row getOrigin] 1] - $bottom) / $height}]) [$row getOrient] }

    set channel [open $file]
    gets $channel head
    set columns [split $head ,]
    set placed 0
    while {[gets $channel line] >= 0} {
        if {$line eq ""} continue
        foreach column $columns value [split $line ,] { set entry($column) $value }
        set inst [$block findInst $entry(instance)]
        if {$inst eq "NULL"} { error "slice_place: no instance $entry(instance)" }
        $inst setOrient $orient($entry(row))
        $inst setLocation [expr {$left + $entry(site) * $width}] [expr {$bottom + $entry(row) * $height}]
        $inst setPlacementStatus LOCKED
        incr placed
    }
    close $channel
    puts "slice_place: $placed registers locked at their sites"
}
