# OUTLINE
set die_width 397.872               ;# the chip's outline for the block, 1.25:1, kept since release 1.0
set die_height 318.06
set edge_margin 2.16                ;# west die edge to the first tile column
set row_margin 1.62                 ;# north and south die edges to the tile rows
set keepout_clearance 4.32          ;# tile rows to the keep-out
set spine_least 72.0                ;# two macro rows and their logic bands

# MACROS
set macro_gap 4.32                  ;# between the north and south macro rows
set macro_inset 2.16                ;# column edge to the outer macro
set tile_halo 0.54                  ;# rows kept off the tile's pin edge
set macro_halo {1.08 0.54}          ;# rows kept off the macros, x and y

# PINS
set pin_spacing 0.5                 ;# least distance between pins of one layer

# CLOCK TREE
set early_leaf_lead 40.0            ;# ps at SS, ahead of the mean of the tree's registers

# REPAIR
set eco_hold_margin 6               ;# ps, at each corner, in the round on the routed layout

# SPARE CELLS
# The spine's clusters stand level with the middles of the south and north macro rows, at
# each tile column's centre (the delay-line logic between the macros' pin edges) and at each
# channel's centre (between the backs of two columns' macros). That keeps them off the
# register bands in front of the tile pins and off the centre line, where the combiner runs
# east, which are the spine's most crowded edges at global route. The ingress at
# the west end gets a column of its own in the bands and on the centre line, and the strip
# east of the tiles a grid.
proc spare_anchors {layout} {
    set columns [dict get $layout columns]
    lassign [dict get $layout spine] spine_south spine_north
    lassign [dict get $layout macros] macro_south macro_north
    set sram_half [expr {[dict get $layout macro_height] / 2}]
    set spine_rows [list [expr {$macro_south + $sram_half}] [expr {$macro_north - $sram_half}]]
    set ingress_rows [list [expr {($spine_south + $macro_south) / 2}] [expr {($spine_south + $spine_north) / 2}] \
        [expr {($macro_north + $spine_north) / 2}]]
    set anchors {}
    foreach y $ingress_rows { lappend anchors [list [lindex $columns 0 0] $y] }
    set spare_columns {}
    set previous_east {}
    foreach column $columns {
        lassign $column west east
        if {$previous_east ne ""} { lappend spare_columns [expr {($previous_east + $west) / 2}] }
        lappend spare_columns [expr {($west + $east) / 2}]
        set previous_east $east
    }
    foreach x $spare_columns {
        foreach y $spine_rows { lappend anchors [list $x $y] }
    }

    lassign [dict get $layout strip] strip_west strip_south strip_east strip_north
    set strip_columns 3
    set strip_rows 7
    for {set column 0} {$column < $strip_columns} {incr column} {
        for {set row 0} {$row < $strip_rows} {incr row} {
            lappend anchors [list [expr {$strip_west + ($column + 0.5) * ($strip_east - $strip_west) / $strip_columns}] \
                [expr {$strip_south + ($row + 0.5) * ($strip_north - $strip_south) / $strip_rows}]]
        }
    }
    return $anchors
}
