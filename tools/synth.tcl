proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top      [setting SYNTH_TOP]
set sdc      [setting SYNTH_SDC]
set netlist  [setting SYNTH_NETLIST]
set reports  [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir [file dirname $netlist] $reports

set_thread_count [setting SYNTH_THREADS 6]

# LIBRARIES
# The first file sets the units, so macro and block views come last.
foreach lib [setting SYNTH_LIBERTY] { read_liberty $lib }
set dont_use [setting SYNTH_DONT_USE]
if {[llength $dont_use]} { set_dont_use $dont_use }

# SOURCES
set files {}
foreach list [setting SYNTH_FILE_LISTS] {
    set channel [open $list]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
    }
    close $channel
}
lappend files {*}[setting SYNTH_FILES]
set options [list -top $top]
foreach dir [setting SYNTH_INCLUDE_DIRS] { lappend options -include $dir }
foreach define [setting SYNTH_DEFINES] { lappend options -define $define }
foreach module [setting SYNTH_BLACKBOXES] { lappend options -blackbox $module }
foreach parameter [setting SYNTH_PARAMETERS] { lappend options -parameter $parameter }
read_rtl {*}$options {*}$files

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# register-level checks and the scan swap after the floorplan find every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set resets [setting SYNTH_RESETS]
if {[llength $resets]} { set_reset_inputs $resets }

# CONSTRAINTS
set read_dirs {}
foreach dir [setting SYNTH_SDC_DIRS] { lappend read_dirs -read_dir $dir }
read_sdc {*}$read_dirs $sdc

# BUILD
set stages [setting SYNTH_STAGES]
set build [list -effort [setting SYNTH_EFFORT medium]]
if {$stages ne ""} { lappend build -stages $stages }
synthesize {*}$build

# RESULTS
write_netlist $netlist
write_register_record [file rootname $netlist].registers.tsv
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_self_check > $reports/synth_self_check.txt
