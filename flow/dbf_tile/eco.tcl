source flow/dbf_tile/setup.tcl

# An ECO round on a saved stage: ECO_FROM names it and ECO_TO the stage it becomes. Where
# sign-off's parasitics are given (ECO_SPEF_SLOW, ECO_SPEF_FAST), repairs time on them.
tile_open $::env(ECO_FROM) {slow SS fast FF}
set ::clock_tree_built 1
tile_constraints
set block [ord::get_db_block]

set extracted 0
foreach {corner variable} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        read_spef -corner $corner $::env($variable)
        set extracted 1
    }
}
if {!$extracted} { estimate_parasitics -placement }

# REPAIR
# Cells that the repair leaves as they were keep their places, so that only new and resized
# cells move in legalization.
set before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set before [$inst getName] [[$inst getMaster] getName] }
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set standing {}
dict for {name master} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
detailed_placement
foreach inst $standing { $inst setPlacementStatus PLACED }
check_placement

if {!$extracted} { estimate_parasitics -placement }
report_stage $::env(ECO_TO)
stage_save $::env(ECO_TO)
