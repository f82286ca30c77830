source flow/common/kit.tcl
source flow/common/stage.tcl

set design $::env(TILE_LEVEL)
set vts $::env(TILE_VTS)
set sdc $::env(TILE_SDC)
set signal_layers M2-M5

# REPAIR
# Flat timing reads hold inside a block up to 6 ps worse than the block alone, so hold at FF
# is kept at 10 ps or more after the threshold swaps of setup repair, and 1 ps over that for
# the flow's reading against sign-off's. The derivative keeps 2 ps, because sign-off's
# extraction read its worst register path 0.7 ps under the flow's and detailed routing took
# another 0.4 ps.
set hold_margin [dict get {dbf_tile 11 dbf_b2_tile 12} $design]   ;# ps

# Port budgets count from the register nearest the mean clock arrival, which the constraints
# pick as they are read. Read at the tree on placement estimates, that register stood 2.7 ps
# late on the routed derivative, and its port ends read that much better than in sign-off.
# The derivative reads the constraints again on the global routes ahead of their repair.
# Release 3.0's tile was built without this and keeps its layout.
set port_reference_refresh [dict get {dbf_tile 0 dbf_b2_tile 1} $design]

# SPARES
# One column of clusters at the centre of each beam's band, in rows from south to north. The
# two-beam tile's columns stand farther apart, so they take seven rows to reach its corners.
source flow/common/spares.tcl
set spare_columns [dict get {dbf_tile 4 dbf_b2_tile 2} $design]
set spare_rows [dict get {dbf_tile 6 dbf_b2_tile 7} $design]
set spare_reach 20                   ;# um, four registers and twenty gates (Arborg-DBF design plan, Spare cells)

# Opens the tile from the netlist (no stage) or from a saved stage, with Liberty of the
# corners given as {name kit_corner ...}.
proc tile_open {stage corners} {
    set names [dict keys $corners]
    if {[llength $names] == 1} {
        foreach file [kit_liberty [dict get $corners $names] $::vts] { read_liberty $file }
    } else {
        define_corners {*}$names
        dict for {name corner} $corners {
            foreach file [kit_liberty $corner $::vts] { read_liberty -corner $name $file }
        }
    }
    if {$stage eq ""} {
        kit_read_lef $::vts
        read_verilog $::results/synth.v
        link_design $::design
    } else {
        stage_load $stage
        set_routing_layers -signal $::signal_layers
    }
    tile_constraints
    kit_wire_rc
    set_dont_use $::env(TILE_DONT_USE)
}

# The layout leaves scan_en free, so that repair builds a buffer tree for it and the shift
# paths get hold repair. The sign-off modes hold it by case analysis.
proc tile_constraints {} {
    read_sdc $::sdc
    unset_case_analysis [get_ports scan_en]
}
