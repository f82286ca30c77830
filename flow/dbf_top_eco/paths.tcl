source flow/dbf_top/setup.tcl

# NEW PATHS
# Worst setup and hold at the pins that the patch drives, one corner and one mode a session.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set ::tile_lib [dict get [list slow $tile_lib fast $tile_fast_lib] $corner]
foreach file [kit_liberty [dict get {slow SS fast FF} $corner] $vts] { read_liberty $file }
read_liberty $sram_lib
read_liberty $::tile_lib
kit_read_lef $vts
read_lef $sram_lef
read_lef $tile_lef
read_db $results/6_final.odb
read_sdc constraints/dbf_top.$mode.sdc
read_spef $results/6_final.spef

# The register pins on the patch's new nets, and the flag's scan input.
set block [ord::get_db_block]
set flag [[[$block findNet eco_flag_n] getFirstOutput] getInst]
set ends [list [get_pins [$flag getName]/SI]]
foreach name {eco_flag_next eco_flag_n eco_rdata2_next} {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}} {
            lappend ends [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}

set channel [open $results/reports/new_paths.$corner.$mode.txt w]
foreach end $ends {
    foreach delay {max min} {
        set path [find_timing_paths -to $end -path_delay $delay]
        set slack [expr {$path eq "" ? "unconstrained" : [format %.1f [get_property $path slack]]}]
        puts $channel "to [get_full_name $end] [dict get {max setup min hold} $delay] $slack ps"
    }
}
foreach delay {max min} {
    set path [find_timing_paths -from [get_pins [$flag getName]/CLK] -path_delay $delay]
    set slack [expr {$path eq "" ? "unconstrained" : [format %.1f [get_property $path slack]]}]
    puts $channel "from [$flag getName]/CLK [dict get {max setup min hold} $delay] $slack ps"
}
close $channel
