# DOMAINS
# The port at the root of a clock pin's net, traced back through clock gates and buffers.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {CLK A}} {
                set next [$pin getNet]
            }
        }
        set net $next
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ELEMENTS
# A chain element is a scan flop, or one chain of a tile: {kind inst chain x y weight}. A tile
# chain weighs the stages that the trace of the tile's netlist found in it, since the tile's
# chains differ by a flop.
proc scan_elements {} {
    set block [ord::get_db_block]
    set tile_stages $::env(TILE_CHAIN_STAGES)
    if {[llength $tile_stages] != $::scan_tile_chains || [lsearch -not -regexp $tile_stages {^\d+$}] >= 0} {
        error "scan_elements: the tile's trace gives '$tile_stages' for its $::scan_tile_chains chains"
    }
    set core {}
    set apb {}
    set tiles {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $::tile_master} {
            for {set chain 0} {$chain < $::scan_tile_chains} {incr chain} {
                set pin [$inst findITerm "scan_in\[$chain\]"]
                lassign [$pin getAvgXY] found x y
                lappend tiles [list tile $inst $chain $x $y [lindex $tile_stages $chain]]
            }
            continue
        }
        if {![string match SDFH* $master]} continue
        lassign [centre $inst] x y
        set element [list flop $inst 0 $x $y 1]
        switch [clock_port [$inst findITerm CLK]] {
            clk { lappend core $element }
            pclk { lappend apb $element }
            default { error "scan_elements: [$inst getName] is on no known clock" }
        }
    }
    list $core $apb $tiles
}

# ORDER
# Tile chains are dealt out west to east, three or four to a chain. Each chain then takes a few
# of the top's own flops for its ends, and the rest of them are poured into the chains with
# the fewest stages until all are level, in slices from west to east.
# The levels count every tile chain at the tile's mean length, rounded down. Levelling on the
# traced lengths moved a few flops between chains, and the placement that followed left the
# global route 46 edges over capacity, so the plan that the layout was closed on stays.
proc scan_plan {core tiles count} {
    set tiles [lsort -integer -index 3 [lsort -integer -index 4 $tiles]]
    set flops [lsort -integer -index 3 $core]
    set spare [expr {[llength $flops] - $count * $::scan_end_flops}]

    set groups {}
    set bases {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $tiles] / $count}]
        set last [expr {($chain + 1) * [llength $tiles] / $count - 1}]
        lappend groups [lrange $tiles $first $last]
        lappend bases [expr {($last - $first + 1) * $::tile_chain_length}]
    }

    set sorted [lsort -integer $bases]
    set sum 0
    for {set filled 1} {$filled <= $count} {incr filled} {
        incr sum [lindex $sorted [expr {$filled - 1}]]
        set level [expr {($spare + $sum) / $filled}]
        if {$filled == $count || $level <= [lindex $sorted $filled]} break
    }
    set extras [lmap base $bases { expr {max(0, $level - $base)} }]
    set left [expr {$spare - [tcl::mathop::+ {*}$extras]}]
    for {set chain 0} {$left > 0} {set chain [expr {($chain + 1) % $count}]} {
        if {[lindex $extras $chain] > 0} { lset extras $chain [expr {[lindex $extras $chain] + 1}]; incr left -1 }
    }

    set chains {}
    set next 0
    foreach group $groups extra $extras {
        set take [expr {$::scan_end_flops + $extra}]
        set members [concat $group [lrange $flops $next [expr {$next + $take - 1}]]]
        incr next $take
        lappend chains [snake_order $members]
    }
    return $chains
}

# Elements climb in bands of 10 um, alternating east and west, and come back down the other
# half, so that a chain starts and ends at the south edge. A chain begins and ends on flops of
# the top, because a tile's scan pins are timed against the tile's own port budget.
proc snake_order {members} {
    set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set members [lsort -integer -index 3 $members]
    set half [expr {[llength $members] / 2}]
    set up [band_order [lrange $members 0 [expr {$half - 1}]] $band 0]
    set down [lreverse [band_order [lrange $members $half end] $band 1]]
    set order [concat $up $down]
    set flops [lsearch -all -index 0 $order flop]
    if {[llength $flops] >= 2} {
        set first [lindex $order [lindex $flops 0]]
        set last [lindex $order [lindex $flops end]]
        set order [lreplace $order [lindex $flops end] [lindex $flops end]]
        set order [lreplace $order [lindex $flops 0] [lindex $flops 0]]
        set order [concat [list $first] $order [list $last]]
    }
    return $order
}

proc band_order {members band flip} {
    set order {}
    set direction $flip
    foreach index [lsort -integer -unique [lmap member $members { expr {[lindex $member 4] / $band} }]] {
        set row [lsort -integer -index 3 [lmap member $members {
            if {[lindex $member 4] / $band != $index} continue
            set member
        }]]
        if {$direction} { set row [lreverse $row] }
        lappend order {*}$row
        set direction [expr {!$direction}]
    }
    return $order
}

# A chain must not end on a synchronizer's first stage, whose value may be metastable.
proc keep_sync_from_end {chain} {
    set last [lindex $chain end]
    if {[lindex $last 0] ne "flop" || ![string match $::sync_first_stage [[lindex $last 1] getName]]} {
        return $chain
    }
    set index [expr {[llength $chain] - 2}]
    while {$index >= 0} {
        set member [lindex $chain $index]
        if {[lindex $member 0] eq "tile" || ![string match $::sync_first_stage [[lindex $member 1] getName]]} break
        incr index -1
    }
    if {$index < 0} { error "keep_sync_from_end: the chain holds only synchronizer stages" }
    set member [lindex $chain $index]
    lreplace [linsert $chain end $member] $index $index
}

# CHAIN ENDS
# In function mode the scan input is timed to the first stage's scan pin and the last stage to
# the scan output, so each core chain starts and ends on the top flop nearest its own pin. The
# registers on the configuration bus's early leaf are clocked ahead, and a port register must
# stand near the mean clock arrival, so they end no chain.
proc pin_distance {member port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    expr {abs([lindex $member 3] - [$box xCenter]) + abs([lindex $member 4] - [$box yCenter])}
}

proc anchor_ends {chain index} {
    set flops [lsearch -all -index 0 $chain flop]
    set nearest {}
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        set best {}
        foreach position $flops {
            set member [lindex $chain $position]
            if {$position in $nearest || [regexp $::early_leaf_pattern [[lindex $member 1] getName]]} continue
            set distance [pin_distance $member $port]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $position] }
        }
        if {![llength $best]} { error "anchor_ends: chain $index has no flop to start or end on" }
        lappend nearest [lindex $best 1]
    }
    set first [lindex $chain [lindex $nearest 0]]
    set last [lindex $chain [lindex $nearest 1]]
    foreach position [lsort -integer -decreasing $nearest] { set chain [lreplace $chain $position $position] }
    concat [list $first] $chain [list $last]
}

# STITCH
proc element_input {member} {
    lassign $member kind inst chain
    if {$kind eq "tile"} { return [$inst findITerm "scan_in\[$chain\]"] }
    $inst findITerm SI
}

proc element_output {member} {
    lassign $member kind inst chain
    if {$kind eq "tile"} { return [$inst findITerm "scan_out\[$chain\]"] }
    $inst findITerm QN
}

proc stitch_chain {index members} {
    set block [ord::get_db_block]
    set previous [port_net $block "scan_in\[$index\]"]
    foreach member $members {
        set input [element_input $member]
        set old [$input getNet]
        if {$old ne "NULL"} {
            $input disconnect
            drop_dead_driver $old
        }
        $input connect $previous
        set output [element_output $member]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${index}_[llength [$block getNets]]"]
            $output connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        drop_dead_driver $old
    }
    $port connect $previous
    set flops [llength [lsearch -all -index 0 $members flop]]
    set tiles [llength [lsearch -all -index 0 $members tile]]
    set length [tcl::mathop::+ {*}[lmap member $members { lindex $member 5 }]]
    puts [format "scan chain %2d: %5d flops of the top, %d tile chains, %5d stages" $index $flops $tiles $length]
    return $length
}

proc stitch_top_chains {} {
    lassign [scan_elements] core apb tiles
    set lengths {}
    set index 0
    foreach chain [scan_plan $core $tiles $::scan_core_chains] {
        lappend lengths [stitch_chain $index [keep_sync_from_end [anchor_ends $chain $index]]]
        incr index
    }
    stitch_chain $index [keep_sync_from_end [snake_order $apb]]
    set least [tcl::mathfunc::min {*}$lengths]
    set most [tcl::mathfunc::max {*}$lengths]
    puts [format "scan chains 0 to %d: %d to %d stages, spread %.1f%%" [expr {$index - 1}] $least $most \
        [expr {100.0 * ($most - $least) / $least}]]
}

# SCAN ENABLE TREE
# The enable is held by case analysis in function, so its nets are untimed there. Its loads are
# grouped by place, a buffer per group at the group's centre, level by level up to the port.
# The buffers and their nets are kept from repair, which else shrank and merged leaves into
# BUFx2 cells with 38 loads and 0.34 ns of slew.
proc buffer_tree {net fanout masters} {
    set block [ord::get_db_block]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set level 0
    set kept {}
    while {[llength $loads] > $fanout} {
        set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        set placed [lmap iterm $loads { concat [list $iterm] [lrange [$iterm getAvgXY] 1 2] }]
        set groups [expr {([llength $placed] + $fanout - 1) / $fanout}]
        set strips [expr {max(1, round(sqrt($groups)))}]
        set placed [lsort -integer -index 1 $placed]
        set next {}
        for {set strip 0} {$strip < $strips} {incr strip} {
            set first [expr {$strip * [llength $placed] / $strips}]
            set last [expr {($strip + 1) * [llength $placed] / $strips - 1}]
            set column [lsort -integer -index 2 [lrange $placed $first $last]]
            for {set start 0} {$start < [llength $column]} {incr start $fanout} {
                set group [lrange $column $start [expr {$start + $fanout - 1}]]
                set name "[$net getName]_tree_${level}_[llength $next]"
                set buffer [odb::dbInst_create $block $master $name]
                set output [odb::dbNet_create $block ${name}_net]
                set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group])}]
                set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group])}]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                foreach item $group {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $output
                }
                [$buffer findITerm Y] connect $output
                [$buffer findITerm A] connect $net
                lappend kept $buffer $output
                lappend next [$buffer findITerm A]
            }
        }
        puts "buffer_tree: level $level of [$net getName] has [llength $next] buffers"
        set loads $next
        incr level
    }
    foreach object $kept { $object setDoNotTouch 1 }
}
