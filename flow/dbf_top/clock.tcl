source flow/dbf_top/setup.tcl
source flow/dbf_top/scan.tcl

read_views {slow fast}
stage_load 3_place
read_sdc $func_sdc
set_wires
set_wire_rc -clock -layer M5
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc new_buffer {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# Nets and cells of the trunk take different names, since a netlist can't give one name to both.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# DELAY-LINE MACRO CLOCKS
# Each macro clock pin is fed by a clock gate of its SRAM wrapper. The tree builder would give
# those gates a tree of their own, clocked well before the registers, so their clock inputs
# leave the net for the build and join the register tree after it.
proc sram_gate {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::sram_master} { return 1 }
    }
    return 0
}

set macro_clock_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![sram_gate $inst]} continue
    lappend sram_gates $inst
    set pin [$inst findITerm CLK]
    if {[$pin getNet] eq "NULL"} continue
    $pin disconnect
    lappend macro_clock_pins $pin
}
puts "macro clock gates: [llength $sram_gates], [llength $macro_clock_pins] clock inputs held out of the tree"

# TRUNK PLACES
# One tap a column, at the centre of its sinks on the spine's centre line, and one for the strip
# east of the tile rows. Sinks go to the column whose tiles and half channels span them.
set clock_net [$block findNet [get_full_name [get_nets -of_objects [get_ports clk]]]]
set spans {}
for {set column 0} {$column < 6} {incr column} {
    set box [[$block findInst u_tile_$column] getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
}
set half_channel [expr {([lindex $spans 1 0] - [lindex $spans 0 1]) / 2}]
set south_top [[[$block findInst u_tile_6] getBBox] yMax]
set north_foot [[[$block findInst u_tile_0] getBBox] yMin]
set spine_y [expr {($south_top + $north_foot) / 2}]
set root_x [[[$block findBTerm clk] getBBox] xCenter]

proc tap_of {x} {
    set tap 0
    foreach span $::spans {
        if {$x <= [lindex $span 1] + $::half_channel} { return $tap }
        incr tap
    }
    return $tap
}

set sinks [dict create]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend sinks [tap_of $x] [list $iterm $x]
}
set taps [lsort -integer [dict keys $sinks]]

# TRUNK
# The root stands at the spine centre above the clock pin. Repeaters run west and east from it
# along the centre line, one at each tap, and each drives its tap buffer and the next repeater.
set root_net [new_net clk_root]
new_buffer $clock_root_buffer clk_root_buffer $root_x $spine_y $clock_net $root_net
set tap_x [dict create]
foreach tap $taps {
    set xs [lmap sink [dict get $sinks $tap] { lindex $sink 1 }]
    dict set tap_x $tap [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}
set west [lreverse [lmap tap $taps { if {[dict get $tap_x $tap] >= $root_x} continue; set tap }]]
set east [lmap tap $taps { if {[dict get $tap_x $tap] < $root_x} continue; set tap }]
set column_nets {}
foreach side [list $west $east] {
    set feed $root_net
    foreach tap $side {
        set x [dict get $tap_x $tap]
        set trunk [new_net clk_trunk_$tap]
        new_buffer $clock_trunk_buffer clk_trunk_buffer_$tap $x $spine_y $feed $trunk
        set column [new_net clk_column_$tap]
        new_buffer $clock_trunk_buffer clk_tap_buffer_$tap $x $spine_y $trunk $column
        foreach sink [dict get $sinks $tap] {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $column
        }
        lappend column_nets $column
        set feed $trunk
    }
}
puts [format "clock trunk: root at %.1f um, taps %s" [expr {$root_x / double($dbu)}] \
    [join [lmap tap $taps { format "%d at %.1f um (%d sinks)" $tap [expr {[dict get $tap_x $tap] / double($dbu)}] \
        [llength [dict get $sinks $tap]] }] ", "]]
detailed_placement

# CLOCK GATES NEAR THEIR SINKS
# Each gate moves to the centre of the registers that it clocks, so that its branch starts
# where its sinks are and its own wire adds no insertion delay.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
detailed_placement

# TREES
# The builder makes one tree under each tap, under each clock gate and for pclk. It counts the
# tiles' insertion delay from their models, so their clock pins are fed that much earlier.
# The register gates' enables are launched behind the gates and timed at the gate's own clock
# pin, which the branch move below sets a branch ahead of the registers, so the gate's setup
# binds them (86 ps in RVT at SS). Those gates are SLVT.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $sram_gates $inst] >= 0} continue
    lappend gated_nets [[$inst findITerm GCLK] getNet]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
}
set apb_net [$block findNet [get_full_name [get_nets -of_objects [get_ports pclk]]]]
set tree_nets [concat $column_nets $gated_nets [list $apb_net]]
clock_tree_synthesis {*}$::env(FLOW_CTS_ARGS) -root_buf $clock_trunk_buffer -buf_list $clock_buffers \
    -clk_nets [lmap net $tree_nets { $net getName }]

# MACROS ON THE REGISTER TREE
# The two clock gates of each macro stand beside its clock pins behind one pad buffer, which
# hangs on the tree four levels up from the nearest register of the macro's own delay line.
# The macro is then clocked about two buffers ahead of the registers that launch its inputs.
# That covers its 50 ps input hold, with its derate, at the fast corner without delay cells on
# its 71 inputs, and the writes keep most of the period for setup. Hung on the tree directly,
# the two gates load a register branch four times as much as a buffer input and slowed its
# registers by up to 20 ps at SS. The macros hang before the gates move and the trunk is
# balanced, so that both steps see this load.
set sram_clock_levels 4
# A macro clock pin loads 25 fF, which the smallest gate drives with too slow a slew.
set sram_gate_master ICGx4_ASAP7_75t_R
set delay_line_registers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    if {![regexp {^(gen_delay_line\\\[\d+\\\])\.} [$inst getName] -> line]} continue
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    dict lappend delay_line_registers $line [list $inst $x $y]
}
set macro_pins [dict create]
foreach pin $macro_clock_pins {
    set gate [$pin getInst]
    set macro {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $sram_master} { set macro [[$iterm getInst] getName] }
    }
    dict lappend macro_pins $macro $pin
}
set index 0
dict for {name pins} $macro_pins {
    regexp {^(gen_delay_line\\\[\d+\\\])\.} $name -> line
    set macro [$block findInst $name]
    set clock_xs {}
    set clock_ys {}
    foreach pin_name {rclk wclk} {
        lassign [[$macro findITerm $pin_name] getAvgXY] found x y
        lappend clock_xs $x
        lappend clock_ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$clock_xs] / [llength $clock_xs]}]
    set y [expr {[tcl::mathop::+ {*}$clock_ys] / [llength $clock_ys]}]
    set nearest [lindex [lsort -integer -index 0 [lmap register [dict get $delay_line_registers $line] {
        list [expr {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y)}] [lindex $register 0]
    }]] 0 1]
    set net [[$nearest findITerm CLK] getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        if {[string match clk_column_* [$net getName]]} break
        set driver [[$net getFirstOutput] getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    set branch [new_net clk_macro_$index]
    new_buffer $clock_pad_buffer clk_macro_buffer_$index $x $y $net $branch
    foreach pin $pins {
        set gate [$pin getInst]
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        $pin connect $branch
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
    }
    incr index
}
puts "macro clocks: $index macros, each buffer $sram_clock_levels levels up its column tree"
detailed_placement

# GATED BRANCHES
# The builder treats a clock gate as a sink of its column tree, so every register behind a gate
# lands later by the gate and its own branch. Each gate's clock input moves up its column tree
# to the net whose arrival, plus that delay, comes nearest the column's free registers.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}

proc clock_ancestors {pin} {
    set nets {}
    set net [get_nets -of_objects $pin]
    while {[llength $net]} {
        lappend nets $net
        if {[string match clk_column_* [get_full_name $net]]} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} break
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $nets
}

proc gate_sinks {gate} {
    set pins {}
    set nets [get_nets -of_objects [get_pins $gate/GCLK]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc free_sinks {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match BUF* $master]} {
                lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
            } elseif {[regexp {^(SDFH|DFF)} $master]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $sram_gates $inst] >= 0} continue
    set gate [$inst getName]
    set clock_pin [get_pins $gate/CLK]
    set sinks [gate_sinks $gate]
    if {![llength $sinks]} continue
    set ancestors [clock_ancestors $clock_pin]
    set column_root [lindex $ancestors end]
    set iterm [$inst findITerm CLK]
    set before [[$iterm getNet] getName]
    # Each net up the tree is tried with the gate on it and the wires estimated again. The gate's
    # own wire, its input slew and its load on the branch count, which the driver's arrival left
    # out (a gate 60 um from its net came 31 ps after the free registers).
    set best {}
    foreach net $ancestors {
        $iterm disconnect
        $iterm connect [$block findNet [get_full_name $net]]
        estimate_parasitics -placement
        set target [mean_arrival [free_sinks $column_root]]
        set arrival [mean_arrival $sinks]
        set error [expr {abs($arrival - $target)}]
        if {![llength $best] || $error < [lindex $best 0]} {
            set best [list $error $net $target [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]]
        }
    }
    lassign $best best_error best target offset
    $iterm disconnect
    $iterm connect [$block findNet [get_full_name $best]]
    # The net that takes a gate gets the trunk buffer as its driver, because gates and their
    # wires on a small buffer slow every register below it (five on a BUFx4f gave a 63 ps slew).
    if {[get_full_name $best] ne $before} {
        set driver [[[$block findNet [get_full_name $best]] getFirstOutput] getInst]
        $driver swapMaster [[ord::get_db] findMaster $clock_trunk_buffer]
    }
    puts [format "clock gate %s: branch %.1f ps, free registers at %.1f ps, from %s to %s" \
        $gate $offset $target $before [get_full_name $best]]
}

# TRUNK BALANCE
# Taps near the root come early by the repeaters between them and the far taps. Each tap's
# registers are timed, and pad buffers go in ahead of a tap buffer until its mean arrival lies
# within 1.25 pads of the latest tap's. Rounded to the nearest pad, the taps overtook each other
# from round to round and the insertion delay grew by 36 ps.
proc tap_registers {tap} {
    set pins {}
    set nets [get_nets clk_column_$tap]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match SDFH* $master] || [string match DFF* $master]} {
                lappend pins $pin
            } elseif {[string match BUF* $master] || [string match ICG* $master]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend nets {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
    }
    return $pins
}

proc add_pad {tap index} {
    set tap_buffer [[ord::get_db_block] findInst clk_tap_buffer_$tap]
    set input [$tap_buffer findITerm A]
    set feed [$input getNet]
    set next [new_net clk_pad_${tap}_$index]
    $input disconnect
    $input connect $next
    lassign [$tap_buffer getLocation] x y
    new_buffer $::clock_pad_buffer clk_pad_buffer_${tap}_$index $x $y $feed $next
}

set registers [dict create]
foreach tap $taps { dict set registers $tap [tap_registers $tap] }
set pads [dict create]
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach tap $taps { dict set arrivals $tap [mean_arrival [dict get $registers $tap]] }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts "clock trunk round $round: [join [lmap tap $taps { format "%d %.1f" $tap [dict get $arrivals $tap] }] {, }] ps"
    set added 0
    foreach tap $taps {
        set count [expr {int(0.8 * ($latest - [dict get $arrivals $tap]) / $clock_pad_step)}]
        for {set index 0} {$index < $count} {incr index} {
            dict incr pads $tap
            add_pad $tap [dict get $pads $tap]
            incr added
        }
    }
    if {$added == 0} break
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[regexp {^clk_(root|trunk|tap|pad)_buffer} [$inst getName]]} { set_dont_touch [get_cells [$inst getName]] }
}

# CONFIGURATION BUS LEAF
# The bus's address, data and write registers stand together by the control unit near column 4
# and drive every tile, the west ones 230 um away, while their own inputs from the bridge keep
# about 50 ps. They move to a leaf of their own, hung on the ancestor of their column tree that
# clocks them nearest the lead ahead of the tree's registers, whose mean the tiles' registers
# and the port budgets follow. The tiles' inputs are then repaired for hold below. The valid
# registers stand by their own tiles and stay on the tree.
set early_registers [lmap inst [$block getInsts] {
    if {![regexp $early_leaf_pattern [$inst getName]]} continue
    set inst
}]
estimate_parasitics -placement
set early_pins [lmap inst $early_registers { get_pins [get_full_name [get_cells [$inst getName]]]/CLK }]
set early_before [mean_arrival $early_pins]
set xs [lmap inst $early_registers { lindex [centre $inst] 0 }]
set ys [lmap inst $early_registers { lindex [centre $inst] 1 }]
set early_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set early_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set nearest [lindex [lsort -real -index 0 [lmap inst $early_registers {
    lassign [centre $inst] x y
    list [expr {abs($x - $early_x) + abs($y - $early_y)}] $inst
}]] 0 1]
set ancestors [clock_ancestors [get_pins [get_full_name [get_cells [$nearest getName]]]/CLK]]
set early_net [new_net clk_early_leaf]
set early_buffer [new_buffer $early_leaf_buffer clk_early_leaf_buffer $early_x $early_y \
    [$block findNet [get_full_name [lindex $ancestors 0]]] $early_net]
foreach inst $early_registers {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $early_net
}
set tree_pins {}
foreach tap $taps {
    foreach pin [dict get $registers $tap] {
        if {[get_full_name [get_nets -of_objects $pin]] ne "clk_early_leaf"} { lappend tree_pins $pin }
    }
}
estimate_parasitics -placement
set tree_mean [mean_arrival $tree_pins]
set best {}
foreach net $ancestors {
    set input [$early_buffer findITerm A]
    $input disconnect
    $input connect [$block findNet [get_full_name $net]]
    estimate_parasitics -placement
    set lead [expr {$tree_mean - [mean_arrival $early_pins]}]
    puts [format "configuration bus leaf: on %s, %.1f ps ahead" [get_full_name $net] $lead]
    set error [expr {abs($lead - $early_leaf_lead)}]
    if {![llength $best] || $error < [lindex $best 0]} { set best [list $error [get_full_name $net]] }
}
set input [$early_buffer findITerm A]
$input disconnect
$input connect [$block findNet [lindex $best 1]]
detailed_placement
estimate_parasitics -placement
set_dont_touch [get_cells clk_early_leaf_buffer]
puts [format "configuration bus leaf: %d registers from %.1f ps to %.1f ps, %.1f ps ahead of the tree's registers, on %s" \
    [llength $early_registers] $early_before [mean_arrival $early_pins] [expr {$tree_mean - [mean_arrival $early_pins]}] \
    [lindex $best 1]]

# REPAIR BEHIND THE TREE
# The port budgets follow the tree, so the constraints are read again once it stands. They
# count from the register nearest the mean clock arrival, which is chosen as they are read,
# so the wires are estimated first, as sign-off reads its parasitics first. The output loads
# that the constraints set count only once the wires are estimated again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# Hold is padded with the kit's delay cells, each worth three or four buffers, so that the
# pads in front of the macro pins take fewer cells and tracks in the spine's bands.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 4_clock
report_clock_skew -digits 1 > $reports/4_clock.skew.txt
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/4_clock.hold_$corner.txt
}
stage_save 4_clock
