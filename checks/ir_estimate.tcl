source flow/common/kit.tcl

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set_thread_count $::env(IR_THREADS)

# VIEWS AND POWER
proc read_cells {} {
    foreach file [kit_liberty SS $::env(IR_VTS)] { read_liberty $file }
}

proc read_layout {db sdc spef} {
    read_db $db
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    kit_wire_rc
    read_spef $spef
}

# Static power of each cell but the macros, with the SDC's clocks and the default activity
proc cell_powers {{macros {}}} {
    set corner [sta::cmd_corner]
    set powers {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] in $macros} continue
        set power [lindex [sta::instance_power $cell $corner] 3]
        if {$power > 0} { dict set powers [get_full_name $cell] $power }
    }
    return $powers
}

# VOLTAGES
# Solves one rail and returns its worst drop with the pin where it lies, the worst outside
# the macros, and the drop at each macro. A missing or unreadable voltage file stops the
# script.
proc solve_rail {net sources file {macros {}}} {
    analyze_power_grid -net $net -vsrc $sources -voltage_file $file
    set reference [expr {$net eq "VSS" ? 0.0 : $::supply}]
    set channel [open $file r]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "ir: unexpected header in $file: $header"
    }
    set worst {-1.0 {} 0 0}
    set worst_cell {-1.0 {} 0 0}
    set watched {}
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        if {![string is double -strict $volts]} { error "ir: unreadable line in $file: $line" }
        set drop [expr {abs($reference - $volts)}]
        if {$drop > [lindex $worst 0]} { set worst [list $drop $instance $x $y] }
        if {[dict exists $macros $instance]} {
            dict set watched $instance $drop
        } elseif {$drop > [lindex $worst_cell 0]} {
            set worst_cell [list $drop $instance $x $y]
        }
    }
    close $channel
    if {[lindex $worst 0] < 0} { error "ir: no instance pins in $file" }
    foreach instance [dict keys $macros] {
        if {![dict exists $watched $instance]} { error "ir: no voltage for $instance in $file" }
    }
    return [list $worst $worst_cell $watched]
}

proc write_sources {file points volts} {
    set channel [open $file w]
    foreach point $points {
        lassign $point x y size
        puts $channel [format "%.4f,%.4f,%.4f,%s" $x $y $size $volts]
    }
    close $channel
}

switch $level {
    feeds {
        # TILE FEED POINTS
        # The tile's supply pins are fed where the top's M6 straps cross them. Each via
        # between them is given in the tile's own coordinates, so that the tile can be
        # solved with the sources that it has at each position.
        read_db $::env(IR_TOP_DB)
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set tiles [lmap inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $::env(IR_TILE_MASTER)} continue
            set inst
        }]
        if {[llength $tiles] == 0} { error "ir: no $::env(IR_TILE_MASTER) instance in the top" }

        set channel [open $out/feeds.tsv w]
        foreach net {VDD VSS} {
            set vias {}
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} continue
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    if {[[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} continue
                    lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            foreach inst $tiles {
                set bounds [$inst getBBox]
                set orient [$inst getOrient]
                if {$orient ni {R0 MX MY R180}} { error "ir: [$inst getName] stands at $orient" }
                set count 0
                foreach via $vias {
                    lassign $via x1 y1 x2 y2
                    if {$x1 < [$bounds xMin] || $x2 > [$bounds xMax] || $y1 < [$bounds yMin] || $y2 > [$bounds yMax]} continue
                    set x [expr {($x1 + $x2) / 2.0 - [$bounds xMin]}]
                    set y [expr {($y1 + $y2) / 2.0 - [$bounds yMin]}]
                    if {$orient in {MY R180}} { set x [expr {[$bounds getDX] - $x}] }
                    if {$orient in {MX R180}} { set y [expr {[$bounds getDY] - $y}] }
                    set size [expr {max($x2 - $x1, $y2 - $y1)}]
                    puts $channel [format "%s\t%s\t%.4f\t%.4f\t%.4f" [$inst getName] $net \
                        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$size / double($dbu)}]]
                    incr count
                }
                if {$count == 0} { error "ir: no $net feed on [$inst getName]" }
            }
        }
        close $channel
        puts "ir feeds: [llength $tiles] tiles"
    }

    tile {
        read_cells
        read_layout $::env(IR_TILE_DB) $::env(IR_TILE_SDC) $::env(IR_TILE_SPEF)

        # TILE POWER
        # The default activity overstates the tile's multiplier arrays several times over,
        # so where a workload figure is given the cells keep their shares of the default
        # estimate and are scaled to that total.
        set powers [cell_powers]
        set computed [tcl::mathop::+ 0.0 {*}[dict values $powers]]
        if {$computed <= 0} { error "ir: the tile draws no power" }
        set total $computed
        if {$::env(IR_TILE_POWER_MW) ne ""} { set total [expr {$::env(IR_TILE_POWER_MW) / 1000.0}] }
        dict for {name power} $powers {
            set_pdnsim_inst_power -inst $name -power [expr {$power * $total / $computed}]
        }
        set_pdnsim_net_voltage -net VDD -voltage $supply

        # FEED PATTERNS
        # Tiles in one row see the same straps, so each distinct set of feed points is
        # solved once.
        set feeds {}
        set channel [open $out/feeds.tsv r]
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] inst net x y size
            dict lappend feeds [list $inst $net] [list $x $y $size]
        }
        close $channel
        set patterns {}
        foreach inst [lsort -unique [lmap key [dict keys $feeds] { lindex $key 0 }]] {
            set key [lsort [dict get $feeds [list $inst VDD]]]|[lsort [dict get $feeds [list $inst VSS]]]
            dict lappend patterns $key $inst
        }

        set channel [open $out/tile.tsv w]
        puts $channel [format "power\t%.6g\t%.6g" $total $computed]
        foreach {key members} $patterns {
            set name [lindex [lsort -dictionary $members] 0]
            foreach net {VDD VSS} {
                set volts [expr {$net eq "VSS" ? 0.0 : $supply}]
                write_sources $out/tile_$name.$net.vsrc [dict get $feeds [list $name $net]] $volts
                lassign [solve_rail $net $out/tile_$name.$net.vsrc $out/tile_$name.$net.csv {}] worst
                lassign $worst drop instance x y
                puts $channel [format "drop\t%s\t%s\t%.6g\t%s\t%s\t%s" $name $net $drop $instance $x $y]
            }
            foreach member $members { puts $channel "position\t$member\t$name" }
        }
        close $channel
    }

    top {
        read_cells
        read_liberty $::env(IR_SRAM_LIB)
        read_liberty $::env(IR_TILE_LIB)
        read_layout $::env(IR_TOP_DB) $::env(IR_TOP_SDC) $::env(IR_TOP_SPEF)
        # The kit gives the supply layers no resistance. These are the top's own values.
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3

        # MACRO POWER
        # Each macro's power replaces what its view gives: the SRAM's typical view alone
        # claims 7.7 mW, and the tile's view none.
        set channel [open $out/tile.tsv r]
        set tile_power {}
        while {[gets $channel line] >= 0} {
            if {[lindex [split $line \t] 0] eq "power"} { set tile_power [lindex [split $line \t] 1] }
        }
        close $channel
        if {![string is double -strict $tile_power]} { error "ir: no tile power in $out/tile.tsv" }

        # The grid solver names instances as the database does, with escaped brackets.
        set srams {}
        set tiles {}
        foreach inst [[ord::get_db_block] getInsts] {
            switch [[$inst getMaster] getName] \
                $::env(IR_SRAM_MASTER) { lappend srams [$inst getName] } \
                $::env(IR_TILE_MASTER) { lappend tiles [$inst getName] }
        }
        if {[llength $srams] == 0 || [llength $tiles] == 0} { error "ir: no SRAM or no tile in the top" }
        foreach sram $srams { set_pdnsim_inst_power -inst $sram -power [expr {$::env(IR_SRAM_POWER_MW) / 1000.0}] }
        foreach tile $tiles { set_pdnsim_inst_power -inst $tile -power $tile_power }
        set_pdnsim_net_voltage -net VDD -voltage $supply

        set cell_power [tcl::mathop::+ 0.0 {*}[dict values [cell_powers [list $::env(IR_SRAM_MASTER) $::env(IR_TILE_MASTER)]]]]
        set macro_power [expr {[llength $srams] * $::env(IR_SRAM_POWER_MW) / 1000.0 + [llength $tiles] * $tile_power}]

        # RAILS
        set kinds {}
        foreach name $srams { dict set kinds $name sram }
        foreach name $tiles { dict set kinds $name tile }
        set channel [open $out/top.tsv w]
        puts $channel [format "power\t%.6g\t%.6g\t%d\t%d" $cell_power $macro_power [llength $srams] [llength $tiles]]
        foreach net {VDD VSS} {
            lassign [solve_rail $net $out/$net.vsrc $out/top.$net.csv $kinds] worst worst_cell watched
            lassign $worst drop instance x y
            puts $channel [format "drop\t%s\t%.6g\t%s\t%s\t%s" $net $drop $instance $x $y]
            lassign $worst_cell drop instance x y
            puts $channel [format "cells\t%s\t%.6g\t%s\t%s\t%s" $net $drop $instance $x $y]
            dict for {name drop} $watched {
                puts $channel [format "%s\t%s\t%s\t%.6g" [dict get $kinds $name] $net $name $drop]
            }
        }
        close $channel
    }

    default { error "ir: unknown level $level" }
}
