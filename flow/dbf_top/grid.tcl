# POWER GRID
# M9 and M8 carry only supply, so they are as wide and as dense as their rules allow: M9 spreads
# each bump's current along the die and M8 carries it across, where M9 cannot. M7 and M6 take it
# down to the tiles' M5 pins and to M5, which feeds the cell rails and the macros' M4 rails.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc pair_spacing {strap} { expr {[lindex $strap 1] / 2 - [lindex $strap 0]} }

# A core M7 strap that straddles a tile's east or west edge puts the core's M6 to M7 vias next
# to the tile grid's, closer than the cut spacing. The straps therefore stand in the middle of
# the widest gap between the tile edges, taken modulo the spacing of the straps.
proc m7_offset {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {[lindex $::m7_strap 1] / 2.0}]
    set phases {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::tile_master} continue
        set box [$inst getBBox]
        foreach x [list [$box xMin] [$box xMax]] { lappend phases [expr {fmod($x / double($dbu), $step)}] }
    }
    set phases [lsort -real -unique $phases]
    lappend phases [expr {[lindex $phases 0] + $step}]
    set widest 0.0
    set centre 0.0
    foreach low [lrange $phases 0 end-1] high [lrange $phases 1 end] {
        if {$high - $low > $widest} {
            set widest [expr {$high - $low}]
            set centre [expr {($low + $high) / 2}]
        }
    }
    if {$widest < [lindex $::m7_strap 0]} { error "power grid: no gap of [lindex $::m7_strap 0] um between the tile edges for M7" }
    set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set offset [expr {fmod($centre - $core_x + 4 * $step, $step)}]
    puts [format "power grid: M7 straps centred %.3f um into the core, %.3f um clear of the tile edges" \
        $offset [expr {($widest - [lindex $::m7_strap 0]) / 2}]]
    return $offset
}

# The grid places a tile's first M6 strap at the offset from the tile's south edge when the
# tile stands at R0 and from its north edge when it is flipped (MX), and the pair's second strap
# 1.35 um north of the first in both. The offset therefore leaves room for the second strap
# at a flipped tile's north edge, which is its pin edge. Centred on the tile's height, that
# strap lay across the pin edge of the south row and shorted the wires to the pins.
proc tile_m6_offset {} {
    expr {[lindex $::tile_m6_strap 1] / 2.0 + 1.0}
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $m5_strap 0] -spacing 0.072 -pitch [lindex $m5_strap 1] -offset 1.0
add_pdn_stripe -grid core -layer M6 -width [lindex $m6_strap 0] -spacing [pair_spacing $m6_strap] -pitch [lindex $m6_strap 1] -offset 2.0
add_pdn_stripe -grid core -layer M7 -width [lindex $m7_strap 0] -spacing [pair_spacing $m7_strap] -pitch [lindex $m7_strap 1] \
    -offset [m7_offset]
add_pdn_stripe -grid core -layer M8 -width [lindex $m8_strap 0] -spacing [pair_spacing $m8_strap] -pitch [lindex $m8_strap 1] -offset 1.0 \
    -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width [lindex $m9_strap 0] -spacing [pair_spacing $m9_strap] -pitch [lindex $m9_strap 1] -offset 0.5 \
    -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 and between M8 and M9 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# A tile takes up to 31 mA through its M5 pins on the steered run, so M6 crosses them at four
# times the core's density. At twice, every other strap of a net stood at the tile's centre,
# and the other net's current ran 2.7 um along the tile's M5 pins to reach M6 there, which gave
# VSS 2.6% of drop at the tiles against 1.8% for VDD.
define_pdn_grid -macro -name tiles -cells $tile_master -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M6 -width [lindex $tile_m6_strap 0] -spacing [pair_spacing $tile_m6_strap] \
    -pitch [lindex $tile_m6_strap 1] -offset [tile_m6_offset]
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# A macro takes up to 15 mA through its M4 rails, so wide M5 straps cross them every 1.08 um
# and M7 straps over the macro join M6 to M8 at five times the core's density. The macros
# get no M6 of their own, since the spine's east-west wires cross them on M6.
define_pdn_grid -macro -name srams -cells $sram_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid srams -layer M5 -width [lindex $macro_m5_strap 0] -spacing 0.072 -pitch [lindex $macro_m5_strap 1] -offset 0.46
add_pdn_stripe -grid srams -layer M7 -width [lindex $macro_m7_strap 0] -spacing [pair_spacing $macro_m7_strap] \
    -pitch [lindex $macro_m7_strap 1] -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen
