source flow/common/kit.tcl
source flow/common/stage.tcl

stage_load $::env(SPEF_STAGE)
set design [[ord::get_db_block] getName]
set out $::env(SPEF_OUT)
file mkdir $out

# MODELS
# The rules file holds one model a process corner, numbered from 0. Each is extracted in turn
# and written to its own file.
set rules $platform/rcx_patterns.rules
set channel [open $rules]
set models [regexp -all -inline -line {^DensityModel\s+(\d+)\s*$} [read $channel]]
close $channel
if {$models eq ""} { error "spef: $rules holds no model" }

foreach {line index} $models {
    define_process_corner -ext_model_index $index model$index
    extract_parasitics -ext_model_file $rules
    write_spef $out/$design.model$index.spef
    puts "spef: model $index of [file tail $rules] written to $design.model$index.spef"
}
