source flow/common/kit.tcl
source flow/common/stage.tcl

# One view a session, as for the tile: VIEW_KIND is lef, slow, typical or fast. VIEW_LIBERTY
# names the macros' models of that corner, which the kit's cells do not cover.
set kind $::env(VIEW_KIND)
set out $::env(VIEW_OUT)
set work $::env(VIEW_WORK)
file mkdir $out $work

if {$kind ne "lef"} {
    foreach file [kit_liberty [dict get {slow SS typical TT fast FF} $kind] $::env(VIEW_VTS)] { read_liberty $file }
    foreach file $::env(VIEW_LIBERTY) { read_liberty $file }
}
stage_load $::env(VIEW_STAGE)
set design [[ord::get_db_block] getName]

# ABSTRACT
if {$kind eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    exit
}

# CONSTRAINTS
# The driving cells come out of the SDC, because one on a clock port would be counted into
# every arc of the model.
set source [open $::env(VIEW_SDC)]
set filtered $work/$design.$kind.sdc
set sink [open $filtered w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $sink $line }
}
close $source
close $sink
set ::clock_tree_built 1
read_sdc $filtered

# CONSTANT REGISTERS
# A register whose data input is tied holds a constant once scan_en is low, so its output is
# held and the model's minimum period comes from live paths.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { continue }
    set data [$inst findITerm D]
    set output [$inst findITerm QN]
    if {$data eq "NULL" || $output eq "NULL" || [$data getNet] eq "NULL"} { continue }
    foreach driver [[$data getNet] getITerms] {
        if {![$driver isOutputSignal]} { continue }
        if {![regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName] -> level]} { continue }
        set_case_analysis [expr {$level eq "LO" ? 1 : 0}] [get_pins [$inst getName]/QN]
        incr held
    }
}
puts "views: $held constant registers held"

# MODEL
kit_wire_rc
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name ${design}_$kind $out/${design}_$kind.lib
