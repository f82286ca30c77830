source flow/dbf_top/setup.tcl
source flow/dbf_top_eco/edit.tcl

# The change enters the routed release 1.0 top as the planner wrote it: new cells and nets,
# pins moved to the new cones, and the old cone cells that then drive nothing swept out. Only
# the new cells are placed, and only the nets whose pins changed are routed again.
read_views {slow fast}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $func_sdc
set_wires
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

eco_layers

# PLAN
# plan_nets, plan_cells {name master x y {pin net ...}} and plan_moves {cell pin old new}
source $::env(ECO_PLAN)

proc plan_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    return $net
}

# The release's hold round left its rerouted nets untouchable for the router's repairs. Such a
# net is freed for the edit and marked again at the end.
set held_nets {}
proc eco_connect {iterm net} {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::held_nets [$net getName]
    }
    $iterm connect $net
}

# START
set start_places [eco_places]
set start_fill [eco_fill_lift]
puts "ECO: [dict size $start_places] start cells, [llength $start_fill] fill cells"
global_route -start_incremental

# NEW NETS AND CELLS
set touched [dict create]
foreach name $plan_nets {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "ECO: net $name exists" }
    $net setSigType SIGNAL
}
set new_cells {}
set new_names [dict create]
foreach cell $plan_cells {
    lassign $cell name master_name x y pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "ECO: cell $name exists" }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "ECO: $name has no pin $pin" }
        eco_connect $iterm [plan_net $net_name]
        dict set touched $net_name 1
    }
    lappend new_cells $inst
    dict set new_names $name 1
}

# MOVED PINS
# Changed ends take the new cones, and each new register's scan input takes the place of the
# flop after it in its chain.
set sweep {}
foreach move $plan_moves {
    lassign $move cell_name pin old_name new_name
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} { error "ECO: no cell $cell_name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} { error "ECO: $cell_name/$pin is not on $old_name" }
    if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend held_nets $old_name
    }
    $iterm disconnect
    eco_connect $iterm [plan_net $new_name]
    dict set touched $old_name 1
    dict set touched $new_name 1
    lappend sweep $old_name
}

# DEAD CELLS
# A start cell whose outputs no longer reach a pin or a port is removed, and its inputs are
# looked at in turn. Registers, macros and tiles are never removed.
proc net_has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed {}
while {[llength $sweep]} {
    set net [$block findNet [lindex $sweep 0]]
    set sweep [lrange $sweep 1 end]
    if {$net eq "NULL" || [net_has_loads $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set live 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_has_loads [$iterm getNet]]} { set live 1 }
        }
        if {$live} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                dict set touched [$input getName] 1
                lappend sweep [$input getName]
            }
        }
        lappend removed [list [$driver getName] [$master getName]]
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [$pin_net isDoNotTouch]} {
                $pin_net setDoNotTouch 0
                lappend held_nets [$pin_net getName]
            }
        }
        $driver setDoNotTouch 0
        odb::dbInst_destroy $driver
    }
    $net setDoNotTouch 0
    dict unset touched [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
}
puts "ECO: [llength $new_cells] cells added, [llength $removed] cells removed"

# PLACEMENT AND ROUTING
eco_legalise $start_places
set displaced [eco_fill_return $start_fill $new_cells ECO_FILLER_]
puts "ECO: [llength $displaced] fill cells displaced by new cells"
eco_route [dict keys $touched] eco_route
foreach name [lsort -unique $held_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
stage_save 2_route

# RECORD
set channel [open $results/eco_changes.tsv w]
foreach inst $new_cells { puts $channel "added\t[$inst getName]\t[[$inst getMaster] getName]" }
foreach cell $removed { puts $channel "removed\t[lindex $cell 0]\t[lindex $cell 1]" }
foreach name $displaced { puts $channel "displaced_fill\t$name\t-" }
foreach name [lsort [dict keys $touched]] { puts $channel "rerouted\t$name\t-" }
close $channel
puts [format "ECO: %d cells added, %d removed, %d fill cells displaced, %d nets rerouted" \
    [llength $new_cells] [llength $removed] [llength $displaced] [dict size $touched]]

# EXTRACTION
# After the database is saved, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/2_route.spef
