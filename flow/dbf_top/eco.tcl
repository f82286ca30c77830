source flow/dbf_top/setup.tcl

# An ECO round on a routed stage: the edits in ECO_EDITS, then repair, legalisation and an
# incremental route of the nets that they touched.
read_views
stage_load $::env(ECO_STAGE)
set ::clock_tree_built 1
read_sdc $func_sdc
set_wires
set block [ord::get_db_block]

# EDITS
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
source $::env(ECO_EDITS)
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5

# LEGALISATION AND ROUTING
# Wires go from every net of a cell that is new, resized or moved, and are routed again.
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/$::env(ECO_NAME).drc.rpt
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L}
global_connect

report_stage $::env(ECO_NAME)
stage_save $::env(ECO_NAME)
