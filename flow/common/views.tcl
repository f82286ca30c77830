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
# A register whose data input is tied holds a constant once scan_en is low, as sign-off
# finds too. Its output is held here, so the model's minimum period comes from live paths.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    set data [$inst findITerm D]
    set output [$inst findITerm QN]
    if {$data eq "NULL" || $output eq "NULL" || [$data getNet] eq "NULL"} { continue }
    foreach driver [[$data getNet] getITerms] {
        if {![$driver isOutputSignal]} { continue }
        set master [[$driver getInst] getMaster]
        if {![regexp {^TIE(HI|LO)} [$master getName] -> level]} { continue }
        set_case_analysis [expr {$level eq "LO" ? 1 : 0}] [get_pins [$inst getName]/QN]
        incr held
    }
}
puts "views: $held constant registers held"
kit_wire_rc

# A routed stage is timed on its extracted parasitics (VIEW_SPEF), earlier ones on estimates.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$kind $views/${design}_$kind.lib
