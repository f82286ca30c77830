source flow/common/kit.tcl
source flow/common/stage.tcl

# One view a session: VIEW_KIND is lef, slow, typical or fast. A timing model loads its own corner
# alone, since with several corners loaded every model gets the slow clock-to-output.
set kind $::env(VIEW_KIND)
set stage $::env(VIEW_STAGE)
set vts $::env(VIEW_VTS)
set views $results/views
file mkdir $views

if {$kind ne "lef"} {
    foreach file [kit_liberty [dict get {slow SS typical TT fast FF} $kind] $vts] { read_liberty $file }
}
stage_load $stage
set design [[ord::get_db_block] getName]

if {$kind eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# The model is written from the SDC less its driving cells, because a driving cell on the
# clock port would be counted into every arc of the model.
set source [open $::env(VIEW_SDC)]
set filtered $views/$design.views.sdc
set sink [open $filtered w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $sink $line }
}
close $source
close $sink

if {![regexp {floorplan|place} $stage]} { set ::clock_tree_built 1 }
read_sdc $filtered

# CONSTANT REGISTERS
# The tile registers no bit that is constant. A register whose data input is tied would hold
# its value in function, and the model would take its minimum period from a path that never
# switches, so the view stops on one. Spare registers are tied on purpose and drive nothing.
set tied {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { continue }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} { continue }
    foreach driver [[$data getNet] getITerms] {
        if {[$driver isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]} {
            lappend tied [$inst getName]
        }
    }
}
if {[llength $tied]} {
    error "views: [llength $tied] registers with a tied data input, such as [lindex $tied 0]"
}

kit_wire_rc

# A routed stage is timed on its extracted parasitics (VIEW_SPEF), earlier ones on estimates.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$kind $views/${design}_$kind.lib
