# SWAP
# Each plain flop whose master matches a pattern of twins is replaced by the scan flop that
# the pattern names, under the same instance name and on the same nets. The scan enable goes
# to the enable port; scan inputs stay open until the chains are stitched.
# twins: {regexp substitution ...}, for example {{^DFFHQNx(\d)_(.*)$} {SDFHx\1_\2}}
proc scan_swap {enable_port twins} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        set new ""
        foreach {pattern substitution} $twins {
            if {[regsub $pattern $old $substitution new]} break
            set new ""
        }
        if {$new eq ""} continue
        set master [$db findMaster $new]
        if {$master eq "NULL"} { error "scan_swap: no master $new for $old" }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan_swap: $swapped flops replaced by scan flops"
    return $swapped
}

# ORDER
# Flops are split into as many vertical strips as there are chains, with equal counts. Each
# chain climbs the west half of its strip and comes down the east half, row band by row band,
# so that both of its ends lie near the south edge where the scan pins are.
proc scan_order_by_location {insts count band} {
    set placed [lmap inst $insts {
        set box [$inst getBBox]
        list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $placed $first $last]
        set half [expr {[llength $strip] / 2}]
        set up [snake [lrange $strip 0 $half-1] $band 0]
        set down [lreverse [snake [lrange $strip $half end] $band 1]]
        lappend chains [concat $up $down]
    }
    return $chains
}

# bottom-up row bands, alternating direction from band to band
proc snake {items band flip} {
    set banded [lmap item $items { list [lindex $item 0] [lindex $item 1] [lindex $item 2] [expr {[lindex $item 2] / $band}] }]
    set order {}
    set direction $flip
    set bands [lsort -integer -unique [lmap item $banded { lindex $item 3 }]]
    foreach index $bands {
        set row [lsort -integer -index 1 [lmap item $banded { if {[lindex $item 3] != $index} continue; set item }]]
        if {$direction} { set row [lreverse $row] }
        lappend order {*}[lmap item $row { lindex $item 0 }]
        set direction [expr {!$direction}]
    }
    return $order
}

# STITCH
# chains: {scan_in_port scan_out_port {flop ...}} for each chain. A chain leaves each flop on
# QN, so the data inverts at every stage.
proc scan_stitch {chains} {
    set block [ord::get_db_block]
    foreach {in_port out_port flops} $chains {
        set previous [port_net $block $in_port]
        foreach inst $flops {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }
        set port [$block findBTerm $out_port]
        set old [$port getNet]
        $port disconnect
        if {$old ne "NULL"} { drop_dead_driver $old }
        $port connect $previous
        puts "scan_stitch: $in_port to $out_port through [llength $flops] flops"
    }
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# A tie cell or buffer that only fed the old scan output goes, and so does its own input
# buffer or tie in turn.
proc drop_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads]} return
    set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; $iterm getNet }]
        odb::dbInst_destroy $inst
        foreach input $inputs { if {$input ne "NULL"} { drop_dead_driver $input } }
    }
}
