read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# One line an instance: name, cell, centre, status, nets on its inputs, loads on its outputs
# other than itself, whether it is dont_touch, and whether its master is a macro or a hardened
# block. Taps, fill and decap carry no logic and are left out.
set out [open $::env(CHECK_DUMP) w]
puts $out "instance\tcell\tx\ty\tstatus\tinputs\tloads\tdont_touch\tblock"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set inputs {}
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            lappend inputs [expr {$net eq "NULL" ? "-" : [$net getName]}]
        } elseif {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} { incr loads }
            }
            incr loads [llength [$net getBTerms]]
        }
    }
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%d\t%d\t%d" [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
        [$inst getPlacementStatus] [join [lsort -unique $inputs] ,] $loads [$inst isDoNotTouch] [$master isBlock]]
}
close $out
puts "spares: [llength [$block getInsts]] instances read from $::env(CHECK_DB)"
