# HELD NETS
# The router's wire shape iterator gives each segment as its drawn rectangle, so segment ends
# keep their half-width extension and patches their own size. Special paths on the DEF's own
# points would end flush, half a width short.
proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# WIRING CHECK
# Opens and dangling wires of the ordinary nets, counted by the router's own check.
proc wiring_faults {} {
    check_wiring -verbose
}
