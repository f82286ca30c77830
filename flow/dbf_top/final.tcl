source flow/dbf_top/setup.tcl

read_views
stage_load $::env(FINAL_FROM)

# LAYOUT
write_db $results/6_final.odb
write_def $results/6_final.def
write_def $results/final.def

# NETLIST
# Fill and tap cells have no signal pins and are left out of the netlist.
set physical {}
foreach master [[ord::get_db_block] getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $results/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
