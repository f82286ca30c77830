source flow/dbf_top/setup.tcl
source flow/common/scan.tcl
source flow/dbf_top/geometry.tcl

read_views
read_verilog $::env(TOP_NETLIST)
link_design $design
read_sdc $func_sdc
set_wires

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# OUTLINE
# Tiles stand on the lowest common step of the cell site and the M3 and M5 tracks, so that
# their pins land on the top's tracks. The die is the chip's outline for the block, so the
# tile columns take the widest pitch on that step that leaves the clearance to the keep-out.
set tile [$db findMaster $tile_master]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set tile_step 0.432
set row_height 0.27

set row_west $edge_margin
set column_pitch [snap_down [expr {($die_width - $keepout_size - $keepout_clearance - $row_west - $tile_width) / 5}] \
    $tile_step]
set channel [expr {$column_pitch - $tile_width}]
set row_east [expr {$row_west + 6 * $tile_width + 5 * $channel}]

set least_height [expr {2 * $tile_height + 2 * $row_margin + $spine_least}]
if {$channel > $channel_most || $channel <= 0} {
    error [format "floorplan: a channel of %.3f um between tiles of %.3f um" $channel $tile_width]
}
if {$least_height > $die_height} {
    error [format "floorplan: tile rows and spine need %.3f um of height, the die has %.3f um" $least_height $die_height]
}

set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tile rows stand 1.62 um from the die's north and south edges, so that the spine keeps
# the 79.38 um of release 2.0 when the tile grows by the spares. With 2.16 um it lost 1.08 um,
# and global routing missed setup by 9 to 43 ps in three placements, against +19 ps with the
# height back.
set south_row_y $row_margin
set north_row_y [snap_down [expr {$die_height - $row_margin - $tile_height}] [expr {2 * $row_height}]]
set spine_south [expr {$south_row_y + $tile_height}]
set spine_north $north_row_y
set spine_centre [expr {($spine_south + $spine_north) / 2}]
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, spine %.3f um, rows end %.3f um west of the keep-out" \
    $die_width $die_height $tile_width $tile_height $channel [expr {$spine_north - $spine_south}] \
    [expr {[lindex $keepout 0] - $row_east}]]

# TILES
# Column c holds subarray c in the north row and subarray c + 6, flipped, in the south row,
# so that both tiles' pin edges face the spine.
for {set column 0} {$column < 6} {incr column} {
    set x [expr {$row_west + $column * $column_pitch}]
    place_macro -macro_name u_tile_$column -location [list $x $north_row_y] -orientation R0 -exact
    place_macro -macro_name u_tile_[expr {$column + 6}] -location [list $x $south_row_y] -orientation MX -exact
}

# DELAY-LINE MACROS
# Each column's spine holds the four macros of its two subarrays, the north pair above the
# centre line and the south pair below it. In a pair, macro 0 is mirrored so that both pin
# edges face the delay-line logic between them.
set sram_width [expr {[[$db findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[$db findMaster $sram_master] getHeight] / double($dbu)}]
set north_sram_y [expr {$spine_centre + $macro_gap / 2}]
set south_sram_y [expr {$spine_centre - $macro_gap / 2 - $sram_height}]

set placed_srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lassign [sram_slot [$inst getName]] subarray index
    set column [expr {$subarray % 6}]
    set north [expr {$subarray < 6}]
    set column_x [expr {$row_west + $column * $column_pitch}]
    if {$index == 0} {
        set x [expr {$column_x + $macro_inset}]
        set orient [expr {$north ? "MY" : "R180"}]
    } else {
        set x [expr {$column_x + $tile_width - $macro_inset - $sram_width}]
        set orient [expr {$north ? "R0" : "MX"}]
    }
    set y [expr {$north ? $north_sram_y : $south_sram_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    incr placed_srams
}
if {$placed_srams != 24} { error "floorplan: placed $placed_srams delay-line macros, expected 24" }

# ROWS
# Rows stay out of the channels, the margins beside the tile rows and the keep-out, so that
# no cell and no tap lands there. Around the delay-line macros the tap step cuts them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set box [$inst getBBox]
    set south [expr {[$box yMin] / double($dbu)}]
    set north [expr {[$box yMax] / double($dbu)}]
    if {$south < $spine_centre} {
        set region [list [expr {$south - $row_margin - $core_margin}] [expr {$north + $tile_halo}]]
    } else {
        set region [list [expr {$south - $tile_halo}] [expr {$north + $row_margin + $core_margin}]]
    }
    cut_rows_in [list [expr {[$box xMin] / double($dbu) - $channel / 2 - $edge_margin}] [lindex $region 0] \
        [expr {[$box xMax] / double($dbu) + $channel / 2 + $keepout_clearance}] [lindex $region 1]]
}
cut_rows_in $keepout

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] -row_min_width 5.0

# BLOCKAGES
# The channels and the keep-out hold no cells. The keep-out also bars M1 to M5, and M8 and
# M9, which carry only supply, so that the grid's straps on them stop at its edge and only
# M6 and M7 cross it.
for {set column 0} {$column < 5} {incr column} {
    set x [expr {$row_west + $column * $column_pitch + $tile_width}]
    create_blockage -region [list $x $south_row_y [expr {$x + $channel}] $spine_south]
    create_blockage -region [list $x $north_row_y [expr {$x + $channel}] [expr {$north_row_y + $tile_height}]]
}
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $keepout { um $value }]
}

# PINS
# The clock enters at the foot of the channel between columns 2 and 3 and runs north on M7
# over the channel to the root at the centre of the spine.
set clock_x [expr {$row_west + 3 * $column_pitch - $channel / 2}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary

set strip_west [expr {$row_east + $keepout_clearance}]
set spine_band "$spine_south-$spine_north"
set_io_pin_constraint -pin_names [port_names {ingress_data* ingress_valid*}] -region left:$spine_band
set_io_pin_constraint -pin_names [port_names {egress_data* egress_valid*}] -region right:$spine_band
set_io_pin_constraint -pin_names [port_names {pclk presetn rst_n sym_strobe p* scan_*}] \
    -region bottom:[expr {$strip_west + 1}]-[expr {$die_width - 1}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.0 -min_distance $pin_spacing

source flow/dbf_top/grid.tcl
write_bumps $build/bumps.toml [list $die_width $die_height] $keepout

# SCAN FLOPS
scan_swap scan_en $scan_swap_twins

report_design_area
stage_save 2_floorplan
