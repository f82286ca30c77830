set level $::env(CHECK_LEVEL)
set platform $::env(PLATFORM_DIR)

# LAYOUT
# A database written by the router's own session is read as it is, a DEF with the kit's LEFs.
if {[info exists ::env(CHECK_DB)]} {
    set layout $::env(CHECK_DB)
    read_db $layout
} else {
    set layout $::env(CHECK_DEF)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeregfile_64x64.lef
    foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}] { read_lef $lef }
    read_def $layout
}
puts "FLOORPLAN CHECK $level, $layout"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set failures 0

proc verdict {name passed detail} {
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}

proc um {value} { expr {$value / double($::dbu)} }

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

proc is_physical {inst} {
    regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]
}

proc via_layers {via} {
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc setting {file name} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^\\s*set\\s+$name\\s+(\\S+)" $text -> value]} { return "" }
    return $value
}

proc layer_number {name} { scan [string range $name 1 end] %d }

# SETTINGS OF THE LEVEL
# Each level is held to the outline, routing layers and chains of its plan. The design's name
# in the layout tells the four-beam design from the two-beam derivative.
set design [$block getName]
set limits signoff/$design.limits.toml
switch $level {
    top {
        set aspect 1.25
        set chains 16
        set setup flow/dbf_top/setup.tcl
    }
    tile {
        set aspect 0.4
        set chains 4
        set setup flow/dbf_tile/setup.tcl
    }
    default { error "CHECK_LEVEL must be top or tile" }
}

# OUTLINE
set ratio [expr {$die_width / $die_height}]
verdict outline [expr {abs($ratio / $aspect - 1) <= 0.01}] \
    [format "die %.3f x %.3f um, width over height %.3f against %.3f" $die_width $die_height $ratio $aspect]

# UTILIZATION
# Cells over the area of the rows, with taps, fill and macros left out. The tile is sized at
# 68% and may grow by repair, the top keeps room for the tree, repair and routing.
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst; continue }
    if {[is_physical $inst]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
set band [expr {$level eq "tile" ? {0.60 0.85} : {0.0 0.70}}]
verdict utilization [expr {$utilization >= [lindex $band 0] && $utilization <= [lindex $band 1]}] \
    [format "%.1f%% of %.0f um2 of rows, allowed %.0f%% to %.0f%%" [expr {100 * $utilization}] $row_area \
        [expr {100 * [lindex $band 0]}] [expr {100 * [lindex $band 1]}]]

# ROUTING LAYERS
# The flow's signal layers must end at the level's top layer, and nothing in the layout may
# lie above it, or above the supply's own top layer.
set channel [open $limits]
set text [read $channel]
close $channel
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> supply_layer
set signal_layers [setting $setup signal_layers]
verdict flow_layers [expr {[lindex [split $signal_layers -] end] eq $top_layer}] \
    "$setup routes signals on $signal_layers, the limit is $top_layer"

set highest 0
foreach port [$block getBTerms] {
    if {[[$port getNet] isSpecial]} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] { set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}] }
    }
}
verdict pin_layers [expr {$highest <= [layer_number $top_layer]}] "highest signal pin on M$highest, limit $top_layer"
set highest 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set highest [expr {max($highest, [layer_number [[$shape getTechLayer] getName]])}]
        }
    }
}
verdict supply_layers [expr {$highest <= [layer_number $supply_layer]}] "highest supply wire on M$highest, limit $supply_layer"

# PIN SIDES
proc pin_side {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

proc check_sides {rules} {
    set wrong {}
    set count 0
    foreach port [[ord::get_db_block] getBTerms] {
        if {[[$port getNet] isSpecial]} continue
        set name [string map {\\ ""} [$port getName]]
        foreach {pattern side} $rules {
            if {![string match $pattern $name]} continue
            incr count
            if {[pin_side $port] ne $side} { lappend wrong "$name [pin_side $port]" }
            break
        }
    }
    verdict pin_sides [expr {$count > 0 && ![llength $wrong]}] \
        "$count pins checked, [llength $wrong] on the wrong side [lrange $wrong 0 4]"
}

if {$level eq "top"} {
    check_sides {
        ingress_* west egress_* east sym_strobe south pclk south presetn south p* south
        clk south rst_n south scan_* south
    }
} else {
    check_sides {* south}
}

# KEEP-OUT, TILES AND MACROS
if {$level eq "top"} {
    set keepout [list [expr {[$die xMax] - 70 * $dbu}] [expr {[$die yMax] - 70 * $dbu}] [$die xMax] [$die yMax]]

    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] {*}$keepout]} { lappend inside [$inst getName] }
    }
    verdict keepout_cells [expr {![llength $inside]}] "[llength $inside] instances in the keep-out [lrange $inside 0 2]"

    set barred {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
            [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} { lappend barred placement }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
            [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
            lappend barred [[$box getTechLayer] getName]
        }
    }
    set missing [lmap layer {placement M1 M2 M3 M4 M5} { if {$layer in $barred} continue; set layer }]
    verdict keepout_blockages [expr {![llength $missing]}] "blockages over the keep-out: [lsort $barred], missing: $missing"

    # Only M6 and M7 may cross the keep-out. A via counts on both of its metal layers, so a
    # V5 stack down from M6 is caught on M5.
    set crossing {}
    set crossing_upper 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![overlaps $shape {*}$keepout]} continue
                if {[$shape isVia]} {
                    set layers [via_layers [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]]
                } else {
                    set layers [[$shape getTechLayer] getName]
                }
                foreach layer $layers { if {$layer ni {M6 M7}} { lappend crossing "[$net getName] special $layer" } }
            }
        }
    }

    # Signal routes are walked shape by shape, since a net's bounding box may span the
    # keep-out while its wires go round it.
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![overlaps $shape {*}$keepout]} continue
                if {[$shape isVia]} {
                    set layers [via_layers [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]]
                } else {
                    set layers [[$shape getTechLayer] getName]
                }
                set upper 1
                foreach layer $layers {
                    if {$layer ni {M6 M7}} { lappend crossing "[$net getName] $layer"; set upper 0 }
                }
                incr crossing_upper $upper
            }
        }
    }
    foreach port [$block getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {![overlaps $box {*}$keepout]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M6 M7}} { lappend crossing "[$port getName] pin $layer" }
            }
        }
    }
    verdict keepout_wires [expr {![llength $crossing]}] \
        "[llength $crossing] shapes below M6 or above M7, $crossing_upper signal shapes on M6 and M7 [lrange [lsort -unique $crossing] 0 3]"

    set tiles {}
    set orients {}
    for {set index 0} {$index < 12} {incr index} {
        set inst [$block findInst u_tile_$index]
        if {$inst eq "NULL"} { lappend orients "u_tile_$index missing"; continue }
        dict set tiles $index $inst
        set expected [expr {$index < 6 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $expected} { lappend orients "u_tile_$index [$inst getOrient]" }
    }
    for {set column 0} {$column < 6 && [dict size $tiles] == 12} {incr column} {
        set north [[dict get $tiles $column] getBBox]
        set south [[dict get $tiles [expr {$column + 6}]] getBBox]
        if {[$north xMin] != [$south xMin] || [$north yMin] <= [$south yMax]} { lappend orients "column $column unpaired" }
        if {[$north xMax] > [lindex $keepout 0]} { lappend orients "u_tile_$column reaches the keep-out" }
    }
    verdict tile_array [expr {![llength $orients]}] "north row R0, south row MX, columns paired: [expr {[llength $orients] ? $orients : {as planned}}]"

    set channels {}
    set filled {}
    if {[dict size $tiles] == 12} {
        for {set column 0} {$column < 5} {incr column} {
            foreach row {0 6} {
                set west [[dict get $tiles [expr {$column + $row}]] getBBox]
                set east [[dict get $tiles [expr {$column + $row + 1}]] getBBox]
                lappend channels [um [expr {[$east xMin] - [$west xMax]}]]
                foreach inst [$block getInsts] {
                    if {[is_physical $inst] || [[$inst getMaster] isBlock]} continue
                    if {[overlaps [$inst getBBox] [$west xMax] [$west yMin] [$east xMin] [$west yMax]]} { lappend filled [$inst getName] }
                }
            }
        }
    }
    set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 99}]
    verdict channels [expr {$widest <= 10.0 && ![llength $filled]}] \
        [format "widest %.3f um, %d cells in channels %s" $widest [llength $filled] [lrange $filled 0 2]]

    # A delay-line macro of subarray s stands in column s mod 6. At the four-beam top the two
    # macros of a subarray stand north of the spine's centre for s under 6, each with its pin
    # edge towards the middle of its column. The derivative's one macro a subarray stands across
    # the centre line, the north subarray's in the west half of its column turned R180 and the
    # south subarray's in the east half at R0, so that both pin edges face the middle.
    set wrong {}
    set count 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
        incr count
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp {gen_delay_line\[(\d+)\].*gen_port\[(\d+)\]} $name -> subarray port]} { lappend wrong "$name unnamed"; continue }
        if {[dict size $tiles] != 12} { lappend wrong "$name without its tiles"; continue }
        set box [$inst getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set column_box [[dict get $tiles [expr {$subarray % 6}]] getBBox]
        set spine_centre [expr {([[[dict get $tiles 6] getBBox] yMax] + [[[dict get $tiles 0] getBBox] yMin]) / 2}]
        set pins_east [expr {[$inst getOrient] in {MY R180}}]
        set middle [expr {([$column_box xMin] + [$column_box xMax]) / 2}]
        if {$centre_x < [$column_box xMin] || $centre_x > [$column_box xMax]} { lappend wrong "$name column" }
        if {$design eq "dbf_b2_top"} {
            if {[$box yMin] >= $spine_centre || [$box yMax] <= $spine_centre} { lappend wrong "$name off the centre line" }
            set expected [expr {$subarray < 6 ? "R180" : "R0"}]
            if {[$inst getOrient] ne $expected || ($subarray < 6) != ($centre_x < $middle)} { lappend wrong "$name [$inst getOrient]" }
        } else {
            if {($subarray < 6) != ([$box yMin] >= $spine_centre)} { lappend wrong "$name half" }
            if {$pins_east != ($centre_x < $middle)} { lappend wrong "$name [$inst getOrient]" }
        }
    }
    set expected_count [expr {$design eq "dbf_b2_top" ? 12 : 24}]
    verdict macros [expr {$count == $expected_count && ![llength $wrong]}] \
        "$count delay-line macros of $expected_count, [llength $wrong] misplaced [lrange $wrong 0 2]"
}

# SCAN CHAINS
# Each chain is traced from its scan input through buffers, scan flops and tile chains to its
# scan output.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set next "NULL"
        foreach pin [[$driver getInst] getITerms] {
            if {[[$pin getMTerm] getName] in {CLK A} && [$pin isInputSignal]} { set next [$pin getNet] }
        }
        set net $next
    }
    return ""
}

proc next_stages {net} {
    set found {}
    foreach port [$net getBTerms] {
        if {[string match {scan_out*} [$port getName]]} { lappend found [list port [$port getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match "scan_in*" $pin] && [[$inst getMaster] isBlock]} {
            lappend found [list block $inst [string map {scan_in scan_out} $pin]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[next_stages [$output getNet]] }
            }
        }
    }
    return $found
}

set block_chain [expr {[info exists ::env(CHECK_TILE_CHAIN)] ? $::env(CHECK_TILE_CHAIN) : 0}]
set lengths {}
set faults {}
set traced 0
for {set index 0} {$index < $chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend faults "scan_in\[$index\] missing"; continue }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
        set stages [next_stages $net]
        if {[llength $stages] != 1} { lappend faults "chain $index forks or stops after $length stages"; break }
        lassign [lindex $stages 0] kind object pin
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$index\]"} { lappend faults "chain $index ends on $object" }
            break
        }
        if {$kind eq "flop"} {
            incr length
            lappend clocks [clock_source [$object findITerm CLK]]
            set last [$object getName]
            set net [[$object findITerm QN] getNet]
        } else {
            incr length $block_chain
            lappend clocks clk
            set last "[$object getName]/$pin"
            set net [[$object findITerm $pin] getNet]
        }
        if {$net eq "NULL" || $length > 100000} { lappend faults "chain $index breaks at $last"; break }
    }
    if {[string match {*first_stage*} $last]} { lappend faults "chain $index ends on the synchronizer stage $last" }
    set clocks [lsort -unique $clocks]
    if {$level eq "top" && $index == 15 && $clocks ne "pclk"} { lappend faults "chain 15 runs on $clocks" }
    if {$level eq "top" && $index < 15 && $clocks ne "clk"} { lappend faults "chain $index runs on $clocks" }
    lappend lengths $length
    incr traced
}
set spread 0.0
set core_lengths [expr {$level eq "top" ? [lrange $lengths 0 14] : $lengths}]
if {[llength $core_lengths] == [expr {$level eq "top" ? 15 : $chains}] && [tcl::mathfunc::min {*}$core_lengths] > 0} {
    set spread [expr {100.0 * ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / [tcl::mathfunc::min {*}$core_lengths]}]
} else {
    lappend faults "chains missing or empty"
}
if {$spread > 10.0} { lappend faults [format "lengths spread %.1f%%" $spread] }
verdict scan_chains [expr {$traced == $chains && ![llength $faults]}] \
    [format "%d of %d chains traced, lengths %s, spread %.1f%% %s" $traced $chains $lengths $spread [lrange $faults 0 3]]

puts "$failures of the floorplan checks failed"
exit [expr {$failures ? 1 : 0}]
