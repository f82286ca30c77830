# SPARE CLUSTERS
# Every cluster holds the same mix, in the LVT flavour. The xp cells stay out, as they do
# from the rest of the layout, so that a fix is built from cells that the router reaches well.
# The registers are scan flops, so that a fix can stitch them into a chain in metal.
set spare_mix {
    SDFHx1 2
    NAND2x1 3
    NOR2x1 3
    INVx1 3
    AOI21x1 1
    OAI21x1 1
    AOI22x1 1
    AO22x1 1
    XOR2x2 1
    BUFx2 1
    TIEHIx1 1
    TIELOx1 1
}
set spare_flavour _ASAP7_75t_L
set spare_tie TIELOx1

# Area of one cluster with its tie-off, in um2.
proc spare_cluster_area {} {
    set db [ord::get_db]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach {cell count} [concat $::spare_mix $::spare_tie 1] {
        set master [$db findMaster $cell$::spare_flavour]
        set area [expr {$area + $count * double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
    return $area
}

# Creates one cluster at each anchor, given in um, and lists every spare in spares.tsv. The
# spares' inputs, clocks included, hang on the cluster's own tie-off and their outputs stay
# open. Each cell starts at its anchor, and the next legalization spreads the cluster into
# the free sites round it.
proc spares_place {anchors} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set list [open $::results/spares.tsv w]
    puts $list "cluster\tinstance\tcell\tanchor_x\tanchor_y"
    set cluster 0
    foreach anchor $anchors {
        lassign $anchor x y
        set x [expr {round($x * $micron)}]
        set y [expr {round($y * $micron)}]
        set prefix [format spare_%02d $cluster]

        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie$::spare_flavour] ${prefix}_tieoff]
        set net [odb::dbNet_create $block ${prefix}_tie]
        [$tie findITerm L] connect $net
        spare_fix $tie $x $y

        foreach {cell count} $::spare_mix {
            for {set index 0} {$index < $count} {incr index} {
                set name ${prefix}_${cell}_$index
                set inst [odb::dbInst_create $block [$db findMaster $cell$::spare_flavour] $name]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    if {[[$iterm getMTerm] getIoType] eq "INPUT"} { $iterm connect $net }
                }
                spare_fix $inst $x $y
                puts $list [format "%d\t%s\t%s\t%.3f\t%.3f" $cluster $name $cell \
                    [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
            }
        }
        $net setDoNotTouch 1
        incr cluster
    }
    close $list
    global_connect
    puts "spares: $cluster clusters of [spare_cluster_area] um2 each"
}

proc spare_fix {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}

# After the first legalization the spares and tie-offs stay where they are, so later
# placement moves other cells round them.
proc spares_lock {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
}

# REACH OF THE SPARES
# Every cell must find a number of spare registers and gates within a radius. The grid of
# clusters leaves the core's corners a fraction of a micron short of it, so once the spares
# are locked, the places that lack them are blocked and the cells that stand there are
# legalized out. Places are judged on a grid of the given pitch, at the radius less half a
# pitch.
proc spares_block_short {radius registers gates pitch} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set spare_registers {}
    set spare_gates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match *_tieoff $name]} continue
        set box [$inst getBBox]
        set point [list [expr {[$box xCenter] / double($micron)}] [expr {[$box yCenter] / double($micron)}]]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend spare_registers $point
        } elseif {![string match TIE* $master]} {
            lappend spare_gates $point
        }
    }
    # Taps, edge cells, slice registers and spares are fixed, and a blockage starts beside them.
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set reach [expr {($radius - $pitch / 2.0) ** 2}]
    set core [$block getCoreArea]
    set blocked 0
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y [expr {round($pitch * $micron)}]} {
        for {set x [$core xMin]} {$x < [$core xMax]} {incr x [expr {round($pitch * $micron)}]} {
            set centre_x [expr {($x + $pitch * $micron / 2.0) / $micron}]
            set centre_y [expr {($y + $pitch * $micron / 2.0) / $micron}]
            set found_registers 0
            foreach point $spare_registers {
                if {([lindex $point 0] - $centre_x) ** 2 + ([lindex $point 1] - $centre_y) ** 2 <= $reach} { incr found_registers }
            }
            set found_gates 0
            foreach point $spare_gates {
                if {([lindex $point 0] - $centre_x) ** 2 + ([lindex $point 1] - $centre_y) ** 2 <= $reach} { incr found_gates }
            }
            if {$found_registers >= $registers && $found_gates >= $gates} continue
            set left $x
            set right [expr {min($x + round($pitch * $micron), [$core xMax])}]
            set top [expr {min($y + round($pitch * $micron), [$core yMax])}]
            foreach box $fixed {
                lassign $box fixed_left fixed_bottom fixed_right fixed_top
                if {$fixed_right > $left && $fixed_left < $right && $fixed_top > $y && $fixed_bottom < $top} {
                    set left [expr {max($left, $fixed_right)}]
                }
            }
            if {$left >= $right} continue
            odb::dbBlockage_create $block $left $y $right $top
            incr blocked
        }
    }
    puts [format "spares: %d places of %.2f um blocked, short of %d registers and %d gates within %.1f um" \
        $blocked $pitch $registers $gates $radius]
}
