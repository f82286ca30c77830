# SESSION
set results $::env(RESULTS_DIR)
set reports $::env(RESULTS_DIR)/reports
file mkdir $results $reports
set_thread_count $::env(FLOW_THREADS)

# STAGES
proc stage_load {name} {
    read_db $::results/$name.odb
}

proc stage_save {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# REPORTS
proc report_stage {name} {
    set file $::reports/$name.timing.txt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    set channel [open $file a]
    puts $channel [format "worst slack: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
    puts $channel [format "failing endpoints: setup %d, hold %d" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    puts $channel [kit_vt_report]
    close $channel
    report_cell_usage > $::reports/$name.cells.txt
}

# ROUTE MARKERS
# A global route writes every congestion marker that the database holds into its report, those
# of an earlier route too, and adds none when it ends clean. Markers and report are cleared
# before each route, so that the report holds that route's overflow alone.
proc clear_route_markers {report} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
    file delete -force $report
}
