source flow/dbf_top/setup.tcl

# The patched DEF holds the release layout with the new connectivity, and the nets whose pins
# changed have no wires. Only those nets are routed here; scripts/def_splice.py then puts
# their wiring back into the patched DEF.
read_views
read_def $::env(ECO_DEF)
set_wires
set block [ord::get_db_block]

# TOUCHED NETS
set touched {}
set channel [open $::env(ECO_NETS)]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "touched net $name is not in $::env(ECO_DEF)" }
    if {[$net getWire] ne "NULL" || [$net isSpecial]} {
        error "touched net $name still has wires in $::env(ECO_DEF)"
    }
    lappend touched $net
}
close $channel
puts "ECO route: [llength $touched] touched nets"

# HELD NETS
# Every other net is made special, with its wire redrawn as special boxes of exactly the same
# rectangles and vias, because the router routes no special net and cannot move its shapes,
# whereas it may move ordinary wires to make way. Nets without wires are made special too, so
# that nothing outside the patch gets routed. The router's hook file holds the conversion.
source $::env(PNR_HOOKS)

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0} continue
    hold_net $net
    incr held
}
puts "ECO route: $held nets held as special wires"

# LAYERS
# The patch is kept to as few layers as it can route on. M1 serves only to reach pins.
set eco_layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M4"}]
lassign [split $eco_layers -] bottom_layer top_layer
set_routing_layers -signal $eco_layers

# ROUTING
# No constraints are read, so both routers work without timing.
global_route -critical_nets_percentage 0 -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing \
    -output_drc $reports/eco_route.drc.rpt -verbose 1

# CHECKS
# Only the touched nets are ordinary nets now, so the wiring check covers exactly them. The
# DEF is written first, so that a failed route can be looked at.
set opens [wiring_faults]
drt::check_drc -output_file $reports/eco_route.check.rpt
check_antennas -report_file $reports/eco_route.antenna.rpt
puts "ECO route: layers $eco_layers, wiring faults $opens"

# The held nets are written as special nets in this file; the splice takes only the touched
# nets from it.
write_def $results/eco_route.def
foreach report {eco_route.check.rpt eco_route.antenna.rpt} {
    if {[file size $reports/$report] > 0} { error "ECO route: violations left, see $reports/$report" }
}
if {$opens > 0} { error "ECO route: $opens wiring faults left" }
