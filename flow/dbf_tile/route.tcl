source flow/dbf_tile/setup.tcl

tile_open 4_cts {slow SS fast FF}
set ::clock_tree_built 1
tile_constraints
set period 666

# LAYERS
# Signals and clocks stay on M2 to M5. M1 holds the cells' pins and the rails, and the router
# reaches down to it only to enter a pin.
set_routing_layers -signal M2-M5 -clock M2-M5

# Every cell pin is on M1 and is entered through M2, which the gcell capacity does not see, so
# M2 keeps half of its tracks in reserve. M3 takes the stacked vias onto M4 and the south-edge
# pins, and M5 the via stacks under the supply straps.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.20

# GLOBAL ROUTE
# The router accepts edges a track or two over their adjusted capacity, and reports them
# only in the congestion file, which is read at the end.
set congestion $reports/5_global_route.congestion.rpt
clear_route_markers $congestion
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
if {$port_reference_refresh} {
    tile_constraints
    estimate_parasitics -global_routing
}
report_stage 5_global_route_design

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# POWER RECOVERY
# Repair leaves LVT cells on paths that keep far more slack than the margin, and the tile's
# power budget leaves little room. Each such cell goes back to its RVT twin, which has the same
# footprint, and is swapped back where its output then falls under the recovery margin.
set recovery_margin 25              ;# ps, at SS on global routes
set recovered 0
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_L"] {
    set master [get_property $cell ref_name]
    if {[regexp {^(TAP|FILL|DECAP|TIE)} $master] || [string match spare_* [get_full_name $cell]]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![llength $outputs]} continue
    set before [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    if {$before < 2 * $recovery_margin} continue
    replace_cell $cell [string replace $master end end R]
    set after [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    if {$after < $recovery_margin} {
        replace_cell $cell $master
    } else {
        incr recovered
    }
}
puts [format "power recovery: %d cells from LVT to RVT, setup WNS %.1f ps" $recovered [sta::worst_slack -max]]
detailed_placement
clear_route_markers $congestion
global_route -end_incremental -congestion_report_file $congestion
check_placement
estimate_parasitics -global_routing
report_stage 5_global_route
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_global_route.hold.txt

# Detailed routing starts only with no overflow, setup within 2% of the period and hold
# met. A miss larger than that is a placement or repair problem to go back to.
set overflow_edges 0
set overflow_worst 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    foreach line [split [read $channel] \n] {
        if {[regexp {congestion:(\d+)} $line -> over]} {
            incr overflow_edges
            set overflow_worst [expr {max($overflow_worst, $over)}]
        }
    }
    close $channel
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "global route: %d edges over capacity, by %d tracks at most, setup WNS %.1f ps, hold WNS %.1f ps" \
    $overflow_edges $overflow_worst $setup $hold]
if {$overflow_edges > 0} {
    error "global route: overflow left, see $congestion"
}
if {$setup < -0.02 * $period || $hold < 0} {
    error "global route: timing too far from closure for detailed routing"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
    -output_drc $reports/5_route.drc.rpt -verbose 1

# ANTENNAS
# The technology LEF holds no antenna rules, so this only records the empty count.
check_antennas -report_file $reports/5_route.antenna.rpt

# FILL
# Plain fill cells of each threshold close every row, each gap with the flavour of its
# neighbours' implant. The kit's decap cells carry M1 shapes that can sit too close to
# routed wires.
filler_placement [concat {*}[lmap vt $vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# CHECKS
drt::check_drc -output_file $reports/5_route.check.rpt
stage_save 5_route

# EXTRACTION
# The database and its DEF are saved first, because extraction drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef

# The constraints are read again between two reads of the parasitics, so that the reports
# count the port budgets from the register that sign-off takes and time the output loads.
read_spef $results/5_route.spef
tile_constraints
read_spef $results/5_route.spef
report_stage 5_route_extracted
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_route.hold.txt
file delete -force $reports/5_route.corners.txt
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format end -digits 1 >> $reports/5_route.corners.txt
}
