source flow/dbf_top/setup.tcl

read_views
read_def $::env(ECO_DEF)

# DONT TOUCH
# DEF carries no dont_touch, so the spares, their tie-offs, the revision ties and the nets that
# the ties drive get it back, as release 2.1's database has it.
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && ![regexp {u_revision.*gen_bit} $name]} continue
    $inst setDoNotTouch 1
    if {![string match spare_revision_* $name] && ![regexp {u_revision.*gen_bit} $name]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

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
