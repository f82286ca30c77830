read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# One line an instance: name, cell, centre, status, nets on its inputs, loads on its outputs
# other than itself, whether it is dont_touch, and the net of each signal pin. Spares and
# revision ties also list the pins that their outputs drive. Taps, fill and decap carry no
# logic and are left out.
set out [open $::env(CHECK_DUMP) w]
puts $out "instance\tcell\tx\ty\tstatus\tinputs\tloads\tdont_touch\tpins\tload_pins"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set listed [expr {[string match spare_* $name] || [string match *u_revision* $name]}]
    set inputs {}
    set loads 0
    set pins {}
    set load_pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        if {[$iterm isInputSignal]} {
            lappend inputs [expr {$net eq "NULL" ? "-" : [$net getName]}]
        } elseif {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                incr loads
                if {$listed} { lappend load_pins "[[$other getInst] getName]/[[$other getMTerm] getName]" }
            }
            incr loads [llength [$net getBTerms]]
            if {$listed} {
                foreach port [$net getBTerms] { lappend load_pins "port:[$port getName]" }
            }
        }
    }
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%d\t%d\t%s\t%s" $name [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
        [$inst getPlacementStatus] [join [lsort -unique $inputs] ,] $loads [$inst isDoNotTouch] \
        [join $pins " "] [expr {$listed ? [join $load_pins " "] : "-"}]]
}
close $out
puts "spares: [llength [$block getInsts]] instances read from $::env(CHECK_DB)"
