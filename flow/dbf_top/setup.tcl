source flow/common/kit.tcl
source flow/common/stage.tcl

set design $::env(TOP_LEVEL)
set build $::env(RESULTS_DIR)
set func_sdc constraints/dbf_top.func.sdc

# VIEWS
# The clock gate wrapper names an RVT cell, so RVT is read beside LVT and SLVT.
set vts {L R SL}
set sram_master fakeregfile_64x64
set sram_slot_pattern {gen_delay_line\[(\d+)\].*gen_port\[(\d+)\]}   ;# subarray, then macro
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib
set tile_master $::env(TILE_LEVEL)
set tile_lef $::env(TILE_LEF)
set tile_lib $::env(TILE_LIB)
set tile_fast_lib $::env(TILE_FAST_LIB)

# Several corners are read only where hold is repaired. The macro's typical view serves both.
proc read_views {{corners slow}} {
    kit_read_lef $::vts
    read_lef $::sram_lef
    read_lef $::tile_lef
    set option {}
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        if {[llength $corners] > 1} { set option [list -corner $corner] }
        foreach file [kit_liberty [dict get {slow SS fast FF} $corner] $::vts] { read_liberty {*}$option $file }
        read_liberty {*}$option $::sram_lib
        set tile [dict get [list slow $::tile_lib fast $::tile_fast_lib] $corner]
        if {[file exists $tile]} { read_liberty {*}$option $tile }
    }
}

proc set_wires {} {
    kit_wire_rc
    # The kit gives the supply layers no resistance, which the grid analysis needs.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# FLOORPLAN
# Sizes and margins of the level's own floorplan stand in its settings file.
set channel_most 10.0               ;# between tiles
set keepout_size 70.0               ;# monitor square at the north-east corner
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M4-M7
source flow/$design/settings.tcl

# POWER
set rail_width 0.018
set m5_strap {0.12 2.16}            ;# width and pitch of a VDD and VSS pair
set m6_strap {0.544 10.8}
set m7_strap {0.544 10.8}
set m8_strap {2.0 6.0}              ;# the layer's widest, at the least spacing for it
set m9_strap {2.0 6.0}
set tile_m6_strap {0.544 2.7}       ;# over the tiles' M5 pins
set macro_m5_strap {0.312 1.08}     ;# over the delay-line macros' M4 rails
set macro_m7_strap {0.544 2.16}
set bump_pitch 50.0                 ;# per rail
set bump_pad 16.0

# PLACEMENT
set place_density 0.60
set edge_register_offset 2.0       ;# um, ingress port to its edge register
set scan_en_fanout 24
set scan_en_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set scan_swap_twins {{^DFFHQNx(\d)_ASAP7_75t_(.*)$} {SDFHx\1_ASAP7_75t_\2}}
set scan_core_chains 15
set scan_end_flops 8                ;# least top flops in a core chain
set scan_tile_chains 4
set tile_chain_length $::env(TILE_CHAIN_LENGTH)   ;# flops in each of the tile's chains
set sync_first_stage {*first_stage*}

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_pad_buffer BUFx4f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_pad_step 17.5             ;# ps, one pad buffer at SS
set early_leaf_pattern {^u_control\.u_config_bus\.cfg_(write|addr|wdata)}
set early_leaf_buffer BUFx8_ASAP7_75t_L

# REPAIR
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}
# At 2 ps, sign-off found macro inputs 2.5 ps short of hold at FF, where the flow read them
# 2.4 ps over: the macros' typical view times apart in the two.
set hold_margin 8                   ;# ps; flat timing read port ends 3 ps under the flow
set setup_margin 12                 ;# ps; flat timing on the flow's parasitics reads about 8 ps under sign-off
