source flow/common/kit.tcl

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set_thread_count $::env(IR_THREADS)

# LAYOUT
# The layouts are read as DEF with their LEFs, since no timing is needed: every instance's
# power comes from a power report.
proc read_layout {def {macros {}}} {
    kit_read_lef $::env(IR_VTS)
    foreach lef $macros { read_lef $lef }
    read_def $def
}

proc set_power {inst watts} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# RESISTANCE
# Sheet resistance of each layer from the kit's wire table, per micron at the layer's least
# width, and each cut's resistance. The kit gives M8 and M9 none, so they take M7's sheet.
proc kit_grid_resistance {} {
    set tech [ord::get_db_tech]
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set sheets {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer per_um]} {
            set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
            dict set sheets $layer [expr {$per_um * 1000.0 * $width}]
        } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer per_cut]} {
            dict set sheets $layer [expr {$per_cut * 1000.0}]
        }
    }
    close $channel
    foreach layer {M8 M9} { dict set sheets $layer [dict get $sheets M7] }
    dict set sheets V0 0.0
    dict for {layer ohms} $sheets { [$tech findLayer $layer] setResistance $ohms }
    return $sheets
}

# POWER TABLE
# Power of each instance from a sign-off power report of the same layout, in watts.
proc table_powers {file} {
    set channel [open $file r]
    gets $channel header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "ir: unexpected header in $file"
    }
    set powers {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        set watts [lindex $fields 5]
        if {[llength $fields] != 6 || ![string is double -strict $watts]} { error "ir: unreadable line in $file: $line" }
        if {$watts > 0} { dict set powers [lindex $fields 0] $watts }
    }
    close $channel
    if {[dict size $powers] == 0} { error "ir: no power in $file" }
    return $powers
}

# Each instance but the macros takes its power from the table. Instances that the table does
# not name (a layout newer than the report) draw nothing and are counted.
proc layout_powers {table {macros {}}} {
    set powers {}
    set missing 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $macros || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $table $name]} {
            dict set powers $inst [dict get $table $name]
        } else {
            incr missing
        }
    }
    return [list $powers $missing]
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
        read_layout $::env(IR_TOP_DEF) [list $::env(IR_SRAM_LEF) $::env(IR_TILE_LEF)]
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
        read_layout $::env(IR_TILE_DEF)

        # TILE POWER
        # Each cell takes its power on the steered run's window from the tile's sign-off power report.
        kit_grid_resistance
        lassign [layout_powers [table_powers $::env(IR_TILE_POWER_TABLE)]] powers missing
        set total [tcl::mathop::+ 0.0 {*}[dict values $powers]]
        if {$total <= 0} { error "ir: the tile draws no power" }
        dict for {inst power} $powers { set_power $inst $power }
        set_pdnsim_net_voltage -net VDD -voltage $supply
        set_pdnsim_net_voltage -net VSS -voltage 0
        set computed $missing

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
        puts $channel [format "power\t%.6g\t%d" $total $computed]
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

    top -
    split {
        read_layout $::env(IR_TOP_DEF) [list $::env(IR_SRAM_LEF) $::env(IR_TILE_LEF)]
        set sheets [kit_grid_resistance]

        # MACRO POWER
        # Each SRAM draws the specification's figure for drop analysis in place of what its
        # typical view gives (7.7 mW on the workload). With IR_SRAM_ADDED set, the figure is added
        # to the view's, as the sign-off check does, so that the two can be compared. Each tile
        # draws the total of its own power report.
        set channel [open $out/tile.tsv r]
        set tile_power {}
        while {[gets $channel line] >= 0} {
            if {[lindex [split $line \t] 0] eq "power"} { set tile_power [lindex [split $line \t] 1] }
        }
        close $channel
        if {![string is double -strict $tile_power]} { error "ir: no tile power in $out/tile.tsv" }

        set table [table_powers $::env(IR_TOP_POWER_TABLE)]
        set sram_power [expr {$::env(IR_SRAM_POWER_MW) / 1000.0}]
        # The grid solver names instances as the database does, with escaped brackets.
        set srams {}
        set tiles {}
        foreach inst [[ord::get_db_block] getInsts] {
            switch [[$inst getMaster] getName] \
                $::env(IR_SRAM_MASTER) { lappend srams $inst } \
                $::env(IR_TILE_MASTER) { lappend tiles $inst }
        }
        if {[llength $srams] == 0 || [llength $tiles] == 0} { error "ir: no SRAM or no tile in the top" }
        set kinds {}
        foreach inst $srams { dict set kinds [$inst getName] sram }
        foreach inst $tiles { dict set kinds [$inst getName] tile }
        set macro_power 0.0
        foreach sram $srams {
            set power $sram_power
            if {$::env(IR_SRAM_ADDED) ne ""} {
                set key [string map {\\ {}} [$sram getName]]
                if {![dict exists $table $key]} { error "ir: no power for $key in the power table" }
                set power [expr {$power + [dict get $table $key]}]
            }
            set_power $sram $power
            set macro_power [expr {$macro_power + $power}]
        }
        foreach tile $tiles { set_power $tile $tile_power }
        set macro_power [expr {$macro_power + [llength $tiles] * $tile_power}]
        lassign [layout_powers $table [list $::env(IR_SRAM_MASTER) $::env(IR_TILE_MASTER)]] powers missing
        dict for {inst power} $powers { set_power $inst $power }
        set cell_power [tcl::mathop::+ 0.0 {*}[dict values $powers]]
        set_pdnsim_net_voltage -net VDD -voltage $supply
        set_pdnsim_net_voltage -net VSS -voltage 0

        # LAYER SPLIT
        # One rail solved with the layers of IR_ZERO at almost no resistance: the fall of the worst
        # drop from the full solve is what those layers add along the worst path.
        if {$level eq "split"} {
            foreach layer $::env(IR_ZERO) { [[ord::get_db_tech] findLayer $layer] setResistance 1e-6 }
            set net $::env(IR_SPLIT_NET)
            lassign [solve_rail $net $out/$net.vsrc $out/split.csv $kinds] worst
            puts "ir split: $net [join $::env(IR_ZERO) +] [format %.4f [lindex $worst 0]] [lindex $worst 1]"
            exit
        }

        # RAILS
        # The solver draws a tile's whole current from the middle row of its M5 pins, and so
        # counts the tile's own straps at the top. The tile's straps are solved at the tile
        # level, so the top's drop at a tile is read once more with M5 at almost no resistance.
        set channel [open $out/top.tsv w]
        puts $channel [format "power\t%.6g\t%.6g\t%d\t%d\t%d" $cell_power $macro_power [llength $srams] [llength $tiles] $missing]
        foreach net {VDD VSS} {
            lassign [solve_rail $net $out/$net.vsrc $out/top.$net.csv $kinds] worst worst_cell watched
            set worst [list -1.0 {} 0 0]
            dict for {name drop} $watched {
                if {[dict get $kinds $name] eq "sram"} { puts $channel [format "sram\t%s\t%s\t%.6g" $net $name $drop] }
            }
            lassign $worst_cell drop instance x y
            puts $channel [format "cells\t%s\t%.6g\t%s\t%s\t%s" $net $drop $instance $x $y]
        }
        [[ord::get_db_tech] findLayer M5] setResistance 1e-6
        foreach net {VDD VSS} {
            lassign [solve_rail $net $out/$net.vsrc $out/top_pins.$net.csv $kinds] worst worst_cell watched
            dict for {name drop} $watched {
                if {[dict get $kinds $name] eq "tile"} { puts $channel [format "tile\t%s\t%s\t%.6g" $net $name $drop] }
            }
        }
        close $channel
    }

    default { error "ir: unknown level $level" }
}
