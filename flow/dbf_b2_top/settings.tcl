# OUTLINE
# The floorplan sizes the die from the tiles: the height from the two tile rows and the
# spine, the width from the ratio.
set die_ratio 1.25
set edge_margin 2.16                ;# west die edge to the first tile column
set row_margin 1.62                 ;# north and south die edges to the tile rows
set keepout_clearance 4.32          ;# tile rows to the keep-out
set strap_clearance 0.1             ;# core M7 strap to a tile edge, least

# MACROS
set macro_inset 0.54                ;# column edge to the back of a macro
# The first column's west macro faces about half of the ingress pins, so it stands farther in
# and leaves rows for their edge registers and port buffers beside the pins.
set ingress_room 5.4                ;# um, beyond the inset
set band_least 9.5                  ;# macro row to a tile row, for the window and capture registers
set tile_halo 0.54                  ;# rows kept off the tile's pin edge
set macro_halo {1.08 0.54}          ;# rows kept off the macros, x and y

# PINS
# Eight M4 tracks or six M6 tracks, so that both layers keep one pitch.
set pin_spacing 0.384               ;# least distance between pins of one layer
set pin_corner 1.0                  ;# pins kept off the die's corners

# CLOCK TREE
set early_leaf_lead 40.0            ;# ps at SS, ahead of the mean of the tree's registers

# REPAIR
# Repair pads hold to 8 ps on the global routes, detailed routing took ends to 7.5 ps, and the
# round on the routed layout padded only those under 6 ps. It keeps the same 8 ps, since
# sign-off read the worst register path 1 ps under the flow's extraction.
set eco_hold_margin 8               ;# ps, at each corner, in the round on the routed layout

# SPARE CELLS
# The macros stand in one row on the spine's centre line, back to back across each channel.
# A cluster stands on the centre line at each column's centre, between the two macros' pin
# edges where the delay-line logic lies, and one in each register band at each channel's
# centre, between the pin edges of two tiles. The ingress gets one in each band at the west
# end, where the first column's macro blocks the centre line, and the strip east of the tiles
# a grid of 4 by 5, which keeps every place there within 40 um of two clusters.
proc spare_anchors {layout} {
    set columns [dict get $layout columns]
    lassign [dict get $layout spine] spine_south spine_north
    lassign [dict get $layout macros] macro_south macro_north
    set bands [list [expr {($spine_south + $macro_south) / 2}] [expr {($macro_north + $spine_north) / 2}]]
    set centre_line [expr {($spine_south + $spine_north) / 2}]

    set anchors {}
    foreach y $bands { lappend anchors [list [lindex $columns 0 0] $y] }
    foreach column $columns {
        lassign $column west east
        lappend anchors [list [expr {($west + $east) / 2}] $centre_line]
    }
    foreach west_column [lrange $columns 0 end-1] east_column [lrange $columns 1 end] {
        set x [expr {([lindex $west_column 1] + [lindex $east_column 0]) / 2}]
        foreach y $bands { lappend anchors [list $x $y] }
    }

    lassign [dict get $layout strip] strip_west strip_south strip_east strip_north
    set strip_columns 4
    set strip_rows 5
    for {set column 0} {$column < $strip_columns} {incr column} {
        for {set row 0} {$row < $strip_rows} {incr row} {
            lappend anchors [list [expr {$strip_west + ($column + 0.5) * ($strip_east - $strip_west) / $strip_columns}] \
                [expr {$strip_south + ($row + 0.5) * ($strip_north - $strip_south) / $strip_rows}]]
        }
    }
    return $anchors
}
