source flow/dbf_tile/setup.tcl
source flow/common/scan.tcl

tile_open "" {slow SS}
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CORE
# The tile's outline is 1:2.5 at 68% utilization of the synthesized cells and the spares, each
# flop counted at the area of the scan flop that replaces it. The core width is that of a 1:2.5 core at
# 68%, rounded up to four sites. The die then keeps the ratio exactly, and the rows fill its
# height, which leaves the core near 66%. The narrower core that came nearest 68% left an
# edge of M2 over capacity beside the saturation logic of beam 3 at the east edge.
set twins {{^DFFHQNx(\d)_(ASAP7_75t_\w+)$} {SDFHx\1_\2}}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach {pattern substitution} $twins {
        if {[regsub $pattern [$master getName] $substitution twin]} { set master [$db findMaster $twin] }
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set area [expr {$area + $spare_columns * $spare_rows * [spare_cluster_area]}]
set utilization 0.68
set aspect 2.5
set site_width 0.054
set row_height 0.27
set margin 1.08
set core_width [expr {4 * $site_width * ceil(sqrt($area / $utilization / $aspect) / (4 * $site_width))}]
set core_height [expr {2 * $row_height * floor(($aspect * ($core_width + 2 * $margin) - 2 * $margin) / (2 * $row_height))}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$aspect * $die_width}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $area $core_width $core_height [expr {100 * $area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
kit_tracks
set_routing_layers -signal $signal_layers

# SCAN FLOPS
scan_swap scan_en $twins

# PINS
# All pins sit on the south edge, west to east: the first half of the beams, the control pins
# with the clock at the centre, the second half of the beams. Each beam keeps its bits in
# order, inputs before outputs. Neighbouring pins alternate between M3 and M5.
set beams [llength [get_ports in_valid*]]
proc bus {name first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
proc beam_pins {beam} {
    concat [bus in_data [expr {24 * $beam}] 24] [bus in_valid $beam 1] [bus in_swap $beam 1] \
        [bus out_data [expr {32 * $beam}] 32] [bus out_valid $beam 1] [bus out_swap $beam 1]
}
set west_control [concat rst_n scan_en cfg_valid cfg_write [bus cfg_addr 0 4] [bus cfg_wdata 0 10]]
set east_control [concat [bus cfg_rdata 0 10] [bus scan_in 0 4] [bus scan_out 0 4]]
set order {}
for {set beam 0} {$beam < $beams / 2} {incr beam} { lappend order {*}[beam_pins $beam] }
lappend order {*}$west_control clk {*}$east_control
for {set beam [expr {$beams / 2}]} {$beam < $beams} {incr beam} { lappend order {*}[beam_pins $beam] }
if {[llength $order] != [llength [$block getBTerms]]} {
    error "pin order lists [llength $order] of [llength [$block getBTerms]] ports"
}

set pitch [expr {$core_width / [llength $order]}]
set tracks {M3 {0.009 0.036} M5 {0.012 0.048}}
set index 0
foreach pin $order {
    set layer [expr {$index % 2 ? "M3" : "M5"}]
    lassign [dict get $tracks $layer] offset step
    set x [expr {$margin + ($index + 0.5) * $pitch}]
    set x [expr {$offset + $step * round(($x - $offset) / $step)}]
    place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
}
puts [format "floorplan: %d pins at %.3f um on the south edge" [llength $order] $pitch]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# POWER GRID
# Rails on M1 and M2 follow the rows. Pairs of M5 straps carry the supply over the tile and
# become its supply pins, which the top reaches from M6.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

report_design_area
stage_save 2_floorplan
