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

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# OUTLINE
# The spine takes the ingress pins on its west edge, half on M4 and half on M6, and one row of
# macros with a register band on each side. Its height and the two tile rows give the die's
# height, and the ratio gives its width.
lassign [master_size $tile_master] tile_width tile_height
lassign [master_size $sram_master] sram_width sram_height
set tile_step 0.432
set row_height 0.27

set ingress_pins [llength [port_names {ingress_data* ingress_valid*}]]
set pin_span [expr {ceil($ingress_pins / 2.0) * $pin_spacing + 2 * $pin_corner}]
set spine_least [expr {max($pin_span, $sram_height + 2 * $band_least)}]
set die_height [snap_up [expr {2 * $tile_height + 2 * $row_margin + $spine_least}] [expr {2 * $row_height}]]
set die_width [snap_up [expr {$die_ratio * $die_height}] $tile_step]

# COLUMNS
# Tiles stand on the lowest common step of the cell site and the M3 and M5 tracks, so that
# their pins land on the top's tracks. The columns take the widest pitch on that step that
# leaves the clearance to the keep-out and keeps the core's M7 straps clear of the tile
# edges. The power grid centres those straps in the widest gap between the edges, taken
# modulo the straps' spacing, and a strap that straddles an edge puts its vias too close to
# the tile grid's.
proc strap_gap {pitch} {
    set step [expr {[lindex $::m7_strap 1] / 2.0}]
    set phases {}
    for {set column 0} {$column < 6} {incr column} {
        set west [expr {$::edge_margin + $column * $pitch}]
        lappend phases [expr {fmod($west, $step)}] [expr {fmod($west + $::tile_width, $step)}]
    }
    set phases [lsort -real $phases]
    lappend phases [expr {[lindex $phases 0] + $step}]
    set widest 0.0
    foreach low [lrange $phases 0 end-1] high [lrange $phases 1 end] { set widest [expr {max($widest, $high - $low)}] }
    return $widest
}

set row_west $edge_margin
set column_pitch [snap_down [expr {($die_width - $keepout_size - $keepout_clearance - $row_west - $tile_width) / 5}] \
    $tile_step]
while {[strap_gap $column_pitch] < [lindex $m7_strap 0] + 2 * $strap_clearance} {
    set column_pitch [expr {$column_pitch - $tile_step}]
}
set channel [expr {$column_pitch - $tile_width}]
set row_east [expr {$row_west + 5 * $column_pitch + $tile_width}]
if {$channel > $channel_most || $channel <= 0} {
    error [format "floorplan: a channel of %.3f um between tiles of %.3f um" $channel $tile_width]
}

set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
kit_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set south_row_y $row_margin
set north_row_y [snap_down [expr {$die_height - $row_margin - $tile_height}] [expr {2 * $row_height}]]
set spine_south [expr {$south_row_y + $tile_height}]
set spine_north $north_row_y
set spine_centre [expr {($spine_south + $spine_north) / 2}]
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f um, channel %.3f um, spine %.3f um (least %.3f), rows end %.3f um west of the keep-out" \
    $die_width $die_height $tile_width $tile_height $column_pitch $channel [expr {$spine_north - $spine_south}] \
    $spine_least [expr {[lindex $keepout 0] - $row_east}]]

# TILES
# Column c holds subarray c in the north row and subarray c + 6, flipped, in the south row,
# so that both tiles' pin edges face the spine.
for {set column 0} {$column < 6} {incr column} {
    set x [expr {$row_west + $column * $column_pitch}]
    place_macro -macro_name u_tile_$column -location [list $x $north_row_y] -orientation R0 -exact
    place_macro -macro_name u_tile_[expr {$column + 6}] -location [list $x $south_row_y] -orientation MX -exact
}

# DELAY-LINE MACROS
# The macros stand in one row on the spine's centre line, two to a column: the north
# subarray's at the column's west edge turned (R180), the south subarray's at its east edge
# (R0). Both pin edges face the delay-line logic in the middle of the column, and each
# macro's read data, at the foot of its pin edge in R0, comes out on the side of its own tile.
# The first column's west macro stands in by the ingress room.
set sram_y [expr {$spine_centre - $sram_height / 2}]
set placed_srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lassign [sram_slot [$inst getName]] subarray
    set column_x [expr {$row_west + ($subarray % 6) * $column_pitch}]
    if {$subarray < 6} {
        set inset [expr {$subarray == 0 ? $macro_inset + $ingress_room : $macro_inset}]
        place_macro -macro_name [$inst getName] -location [list [expr {$column_x + $inset}] $sram_y] -orientation R180
    } else {
        place_macro -macro_name [$inst getName] \
            -location [list [expr {$column_x + $tile_width - $macro_inset - $sram_width}] $sram_y] -orientation R0
    }
    incr placed_srams
}
if {$placed_srams != 12} { error "floorplan: placed $placed_srams delay-line macros, expected one a subarray" }

# ROWS
# Rows stay out of the tile rows with their margins and channels, the clearance to the
# keep-out and the keep-out itself, so that no cell and no tap lands there. Around the
# delay-line macros the tap step cuts them.
set cut_east [expr {$row_east + $keepout_clearance}]
cut_rows_in [list 0 0 $cut_east [expr {$spine_south + $tile_halo}]]
cut_rows_in [list 0 [expr {$spine_north - $tile_halo}] $cut_east $die_height]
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
# The clock enters at the foot of the channel between columns 2 and 3, the middle of the tile
# array, and runs north on M7 to the root at the centre of the spine. The pin is placed at the
# channel's centre here and moved beside the core's M7 strap once the grid stands.
set clock_x [expr {$row_west + 3 * $column_pitch - $channel / 2}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary

set strip_west [expr {$row_east + $keepout_clearance}]
set spine_band "$spine_south-$spine_north"
set_io_pin_constraint -pin_names [port_names {ingress_data* ingress_valid*}] -region left:$spine_band
set_io_pin_constraint -pin_names [port_names {egress_data* egress_valid*}] -region right:$spine_band
set_io_pin_constraint -pin_names [port_names {pclk presetn rst_n sym_strobe p* scan_*}] \
    -region bottom:[expr {$strip_west + 1}]-[expr {$die_width - 1}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $pin_corner -min_distance $pin_spacing

source flow/dbf_top/grid.tcl

# CLOCK PIN
# A core M7 strap stands over the clock's channel, and a pin under it sent the clock off M7 at
# the pin. The pin moves to the M7 track at the middle of the widest part of the channel that
# the straps leave free, so that the clock leaves it on M7 and runs north beside the strap.
# The grid centres the strap in the channel, so the two parts beside it are equal. Widths are
# compared in database units, and the sort keeps the west part on a tie.
set m7 [[ord::get_db_tech] findLayer M7]
set free [list [list [expr {$clock_x - $channel / 2}] [expr {$clock_x + $channel / 2}]]]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            set strap_west [expr {[$wire xMin] / double($dbu)}]
            set strap_east [expr {[$wire xMax] / double($dbu)}]
            set left {}
            foreach span $free {
                lassign $span west east
                if {$strap_east <= $west || $strap_west >= $east} { lappend left $span; continue }
                if {$strap_west > $west} { lappend left [list $west $strap_west] }
                if {$strap_east < $east} { lappend left [list $strap_east $east] }
            }
            set free $left
        }
    }
}
set widest [lindex [lsort -integer -decreasing -index 0 [lmap span [lsort -real -index 0 $free] {
    list [expr {round(([lindex $span 1] - [lindex $span 0]) * $dbu)}] {*}$span
}]] 0]
if {![llength $widest] || [lindex $widest 0] < 0.2 * $dbu} { error "floorplan: no free M7 track for clk in its channel" }
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_step
set middle [expr {([lindex $widest 1] + [lindex $widest 2]) / 2 * $dbu}]
set clock_x [expr {($track_origin + round(($middle - $track_origin) / $track_step) * $track_step) / double($dbu)}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary
puts [format "floorplan: clk on M7 at x = %.3f um, in a free span of %.3f um from %.3f to %.3f um" \
    $clock_x [expr {[lindex $widest 0] / double($dbu)}] [lindex $widest 1] [lindex $widest 2]]

write_bumps $build/bumps.toml [list $die_width $die_height] $keepout

# SCAN FLOPS
scan_swap scan_en $scan_swap_twins

report_design_area
stage_save 2_floorplan
