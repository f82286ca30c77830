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
