# LAYERS
# As in the release's routing.
proc eco_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer adjustment} {M2 0.35 M3 0.25 M4 0.05 M5 0.20 M6 0.05 M7 0.20} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# PLACES
# name -> {x y orient status} of every cell but fill.
proc eco_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# FILL
# The fill is lifted before new cells are legalised and comes back under its own names where
# no new cell stands. Returns the lifted fill as {name master x y orient}.
proc eco_fill_lift {} {
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} {
            lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    return $fill
}

# Returns the names of the fill cells that new cells displaced. The gaps get fill of their
# own, named by prefix.
proc eco_fill_return {fill new_cells prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set boxes [lmap inst $new_cells { $inst getBBox }]
    set displaced {}
    foreach cell $fill {
        lassign $cell name master_name x y orient
        set master [$db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set y_max [expr {$y + [$master getHeight]}]
        set covered 0
        foreach box $boxes {
            if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
                set covered 1
                break
            }
        }
        if {$covered} {
            lappend displaced $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    unset_dont_use $::repair_dont_use
    filler_placement -prefix $prefix [concat {*}[lmap vt $::vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
    set_dont_use $::repair_dont_use
    global_connect
    return $displaced
}

# LEGALISATION
# Every cell of places is locked, so the legaliser moves only the others. Fails if a cell of
# places moved.
proc eco_legalise {places} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name]} continue
        lassign [dict get $places $name] x y orient status
        $inst setPlacementStatus $status
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            puts "ECO: start cell $name moved"
            incr moved
        }
    }
    if {$moved} { error "ECO: $moved start cells moved" }
    check_placement
}

# ROUTING
# The named nets lose their wires and are routed again with the rest left in place.
proc eco_route {nets stage} {
    set block [ord::get_db_block]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "ECO: no net $name" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::reports/$stage.congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::reports/$stage.drc.rpt -verbose 1
    check_antennas -report_file $::reports/$stage.antenna.rpt
    drt::check_drc -output_file $::reports/$stage.check.rpt
}
