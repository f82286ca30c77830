source flow/dbf_top/setup.tcl

read_views {slow fast}
stage_load 4_clock
set ::clock_tree_built 1
read_sdc $func_sdc
set_wires
set_dont_use $repair_dont_use
set period 666

# LAYERS
# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only supply, and the
# keep-out bars M1 to M5, so only M6 and M7 cross it.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cell pins are entered from M2, which the gcell capacity does not see, so M2 keeps part of
# its tracks in reserve. The spine's east-west transport needs the horizontal layers, so M4
# and M6 keep little. M5 and M7 lose tracks to the via stacks under the supply straps.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.20

# GLOBAL ROUTE
# Edges a track over their adjusted capacity are written only to the congestion file, which is
# read at the end.
set congestion $reports/5_global_route.congestion.rpt
clear_route_markers $congestion
global_route -congestion_report_file $congestion -verbose

# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick as they are read. They were read ahead of the global route, on unloaded
# wires, so they are read again on its parasitics. Read only here, they gave another global
# route and repair.
estimate_parasitics -global_routing
read_sdc $func_sdc
estimate_parasitics -global_routing
report_stage 5_global_route_design

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold is padded with the kit's delay cells, each worth three or four buffers, so that the
# pads in front of the macro pins take fewer cells and tracks in the spine's bands.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin {*}$::env(FLOW_HOLD_ARGS)
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
clear_route_markers $congestion
global_route -end_incremental -congestion_report_file $congestion
check_placement
estimate_parasitics -global_routing
report_stage 5_global_route
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/5_global_route.hold_$corner.txt
}

# Detailed routing starts only with setup within 2% of the period, hold within the margin
# and no more than 90 edges over their capacity, each by three tracks at most. Such misses lie
# near the reserve that the adjustments keep for the detailed router, which routed 41 edges
# of one track and 45 of two with no violation, and 73 of one and 5 of two with the spares of
# release 2.1. The count swings between about 10 and 120 edges on small changes to the
# repair, so a larger miss goes back to placement or the tree.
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
# The detailed router judges what is left, and a run with a few edges three tracks over in the
# spine routed clean. The gate stops only a route that it could not finish.
if {$overflow_edges > 90 || $overflow_worst > 3} {
    error "global route: overflow left, see $congestion"
}
if {$setup < -0.02 * $period || $hold < -$hold_margin} {
    error "global route: timing too far from closure for detailed routing"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/5_route.drc.rpt -verbose 1
check_antennas -report_file $reports/5_route.antenna.rpt

# FILL
# Every row is closed with plain fill of each threshold. Decap cells are left out, since
# their M1 shapes can come too close to routed wires.
unset_dont_use $repair_dont_use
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
foreach corner {slow fast} { read_spef -corner $corner $results/5_route.spef }
report_stage 5_route_extracted
file delete -force $reports/5_route.corners.txt
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -group_path_count 5 -digits 1 >> $reports/5_route.corners.txt
}
