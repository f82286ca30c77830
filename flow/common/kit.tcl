set platform $::env(PLATFORM_DIR)

# LIBERTY
# corner is SS, TT or FF, vts a list such as {L SL}
proc kit_liberty {corner vts} {
    set files {}
    foreach vt $vts {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend files {*}[glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]
        }
    }
    return $files
}

# LEF
proc kit_read_lef {vts} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts { read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
}

# WIRES
proc kit_wire_rc {} {
    source $::platform/setRC.tcl
}

proc kit_tracks {} {
    source $::platform/openRoad/make_tracks.tcl
}

# THRESHOLD SHARES
# Counts logic cells by flavour, taps and fill aside.
proc kit_vt_report {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
        if {[regexp {_ASAP7_75t_(\w+)$} $master -> vt]} { dict incr counts $vt }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set text "cells by threshold:"
    dict for {vt count} $counts { append text [format " %s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]] }
    return $text
}
