source flow/common/kit.tcl

set session $::env(FLAT_SESSION)          ;# flat, views for the tiles as Liberty macros, or pins
set report_file $::env(FLAT_REPORT)
set tile_module $::env(FLAT_TILE_MODULE)
set started [clock milliseconds]

# TILE PINS AS THE TOP WAS ROUTED
# The top's database holds the tile abstract that its wires were routed to. Its outline and
# pin shapes must be those of the tile's own abstract, or the top's parasitics end at pins
# that have moved.
if {$session eq "pins"} {
    read_db $::env(FLAT_TOP_DB)
    set master [[ord::get_db] findMaster $tile_module]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    proc microns {values} { lmap value $values { format %.3f [expr {$value / double($::dbu)}] } }
    set routed [dict create]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                dict lappend routed [$term getName] [list [[$box getTechLayer] getName] \
                    {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
            }
        }
    }

    set channel [open $::env(FLAT_TILE_LEF)]
    set current [dict create]
    set pin ""
    foreach line [split [read $channel] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE { set size [lmap value [lrange $words 1 3] { if {$value eq "BY"} continue; format %.3f $value }] }
            PIN { set pin [lindex $words 1] }
            LAYER { set layer [lindex $words 1] }
            RECT { if {$pin ne ""} { dict lappend current $pin [list $layer {*}[lmap value [lrange $words 1 4] { format %.3f $value }]] } }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
        }
    }
    close $channel

    set report [open $report_file w]
    puts $report "FLAT TIMING pins"
    puts $report "outline: routed [join [microns [list [$master getWidth] [$master getHeight]]] " x "], tile [join $size " x "]"
    set moved 0
    foreach name [lsort -unique [concat [dict keys $routed] [dict keys $current]]] {
        set before [expr {[dict exists $routed $name] ? [lsort [dict get $routed $name]] : "none"}]
        set after [expr {[dict exists $current $name] ? [lsort [dict get $current $name]] : "none"}]
        if {$before ne $after} {
            incr moved
            puts $report "moved: $name routed to $before, tile has $after"
        }
    }
    puts $report "pins: [dict size $current] in the tile, [dict size $routed] routed to, $moved differ"
    puts $report "END"
    close $report
    exit
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tiles $::env(FLAT_TILES)
set paths_file $::env(FLAT_PATHS)
set_thread_count $::env(FLAT_THREADS)

# LIBRARIES
# One corner a session. The cells go first, because the first library sets the time unit (ps)
# and the SRAM's typical view counts in ns.
foreach file [kit_liberty [dict get {slow SS fast FF} $corner] {L R SL}] { read_liberty $file }
read_liberty $::env(FLAT_SRAM_LIB)
if {$session eq "views"} { read_liberty $::env(FLAT_TILE_VIEW) }

# NETLISTS AND PARASITICS
# Every tile instance takes the same routed netlist and parasitics. A net that crosses a tile
# edge is the top's part and the tile's part joined at the tile pin.
if {$session eq "flat"} { read_verilog $::env(FLAT_TILE_NETLIST) }
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP_MODULE)
if {$session eq "flat"} {
    foreach tile $tiles { read_spef -path $tile $::env(FLAT_TILE_SPEF) }
}
read_spef $::env(FLAT_TOP_SPEF)

# CONSTRAINTS
# The parasitics are read first, so that the port budgets count from the mean clock arrival
# of this layout as it is timed here. In the flat session that mean takes in the tiles' registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# CONSTANT REGISTERS
# In function scan_en is low, so a register whose data input is tied holds that value, as the
# sign-off timing takes it. In shift the scan input moves it.
set held 0
if {$mode eq "func"} {
    foreach tie [get_cells -hierarchical -quiet -filter "ref_name =~ TIE*"] {
        set level [expr {[string match TIELO* [get_property $tie ref_name]] ? 1 : 0}]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -of_objects $tie]] -filter "direction == input"] {
            if {[get_property $load lib_pin_name] ne "D"} continue
            set register [get_cells -of_objects $load]
            if {![string match SDFH* [get_property $register ref_name]]} continue
            set_case_analysis $level [get_pins [get_full_name $register]/QN]
            incr held
        }
    }
}

# REPORT HEADER
set report [open $report_file w]
puts $report "FLAT TIMING $corner $mode $session"
puts $report "sdc: $::env(FLAT_SDC)"
puts $report "leaf cells: [sta::network_leaf_instance_count]"
puts $report "constant registers held: $held"

# A driver without parasitics is let pass only where its net has no other pin. An input port
# that nothing reads has no net in sign-off's parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set own 1
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
        set own 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] > $own)} {
        incr unannotated
        puts $report "unannotated: $name"
    }
}
puts $report "unannotated loaded drivers: $unannotated"

foreach clock {clk pclk} {
    set reference [at_mean_arrival $clock]
    set pin [expr {[llength $reference] > 2 ? [get_full_name [lindex $reference end]] : "none"}]
    puts $report [format "reference %s: %s, mean arrival %.1f" $clock $pin [mean_clock_arrival $clock]]
}

proc paths_heading {text} {
    set channel [open $::paths_file a]
    puts $channel "\n$text\n"
    close $channel
}

close [open $paths_file w]

# PORT PATHS
# A path between a port and a cell of the top touches no tile, so it is judged as sign-off reads
# the top: in the view session, against the mean arrival over the top's own registers. The flat
# session lists the same paths by the old rule for the record.
set inputs [all_inputs -no_clocks]
set top_cells [get_cells * -filter "ref_name != $tile_module"]
set port_paths [list [list -from $inputs -to $top_cells] [list -from $top_cells -to [all_outputs]] \
    [list -from $inputs -to [all_outputs]]]
foreach {check side} {setup max hold min} {
    set worst {}
    foreach query $port_paths {
        foreach end [find_timing_paths -path_delay $side -endpoint_path_count 1 -group_path_count 1000000 {*}$query] {
            set slack [get_property $end slack]
            # At an output, sign-off counts the budget from the reference pin's late arrival for
            # setup and its early arrival for hold, with no reconvergence credit. The timer takes
            # the other side and the credit, so the reference's window less the credit is added.
            if {$session eq "views" && [$end is_output_delay]} {
                set reference [[$end target_clk_path] pin]
                set window [expr {[get_property $reference arrival_max_rise] - [get_property $reference arrival_min_rise]}]
                set slack [expr {$slack + $window - abs([sta::time_sta_ui [$end check_crpr]])}]
            }
            puts $report [format "PORT %s %.2f %s %s" $check $slack \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [lindex $query 1] [get_property $end endpoint]]
            }
        }
    }
    if {[llength $worst]} {
        lassign $worst slack from to
        if {$session eq "views"} {
            paths_heading [format "WORST %s PORT PATH, %.1f PS AS SIGN-OFF READS THE TOP (THE TIMER'S FIGURE BELOW)" $check $slack]
        } else {
            paths_heading "WORST $check PORT PATH, FLAT REFERENCE AND THE TIMER'S OUTPUT RULE"
        }
        report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -digits 1 >> $paths_file
    }
}

# The flat reading leaves out the port paths, which the view session judges.
if {$session eq "flat"} {
    foreach query $port_paths { set_false_path {*}$query }
}

# SLACK
foreach {check side} {setup max hold min} {
    puts $report [format "RESULT %s worst %.2f tns %.2f violators %d" $check \
        [worst_slack -$side] [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}

# WORST PATHS
proc worst_ends {side args} {
    set ends [find_timing_paths -path_delay $side -endpoint_path_count 1 -sort_by_slack {*}$args]
    lmap pair [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] { lindex $pair 1 }
}

proc path_line {end} {
    format "%.2f %s %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# The tile pin on the path: the net of its first leaf pin in the tile going in, or of its last
# going out, since the tile's port nets carry the port names. Each point gives its pin by its own
# method, because get_property refuses the pin of a point once the port paths have been searched.
proc crossing {end tile direction} {
    if {$::session eq "views"} {
        set pin [get_property $end [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
        return [string range [get_full_name $pin] [string length $tile/] end]
    }
    set inside {}
    foreach point [get_property $end points] {
        set pin [$point pin]
        if {[string match $tile/* [get_full_name $pin]]} {
            set inside $pin
            if {$direction eq "in"} break
        } elseif {$direction eq "out" && $inside ne ""} break
    }
    set net [get_nets -quiet -of_objects $inside]
    if {![llength $net] || ![llength [get_pins -quiet $tile/[get_name $net]]]} { return "?" }
    return [get_name $net]
}

foreach {check side} {setup max hold min} {
    set rank 0
    foreach end [lrange [worst_ends $side -group_path_count 10] 0 9] {
        puts $report "WORST $check [incr rank] [path_line $end]"
    }
    paths_heading "WORST $check PATH OF EACH GROUP"
    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 1 >> $paths_file
}

# TILE BOUNDARIES
# A path enters a tile through one of its inputs and ends at a register of the tile, or at the
# macro's pin in the view session. A path leaves from a register of the tile through one of
# its outputs. The start or end of each is checked to lie in the tile, because a through
# point on a macro's pin does not hold paths to it.
foreach {check side} {setup max hold min} {
    foreach direction {in out} {
        set worst {}
        foreach tile $tiles {
            set pins {}
            foreach pin [get_pins $tile/* -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"] {
                if {[get_full_name $pin] ne "$tile/clk"} { lappend pins $pin }
            }
            set where [expr {$direction eq "in" && $session eq "views" ? "-to" : "-through"}]
            set ends [worst_ends $side -group_path_count 1 $where $pins]
            if {![llength $ends]} {
                puts $report "BOUNDARY $tile $direction $check none"
                continue
            }
            set end [lindex $ends 0]
            set inside [get_full_name [get_property $end [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]]
            if {![string match $tile/* $inside]} {
                error "flat_timing: the worst $check path $direction of $tile runs from [path_line $end]"
            }
            puts $report "BOUNDARY $tile $direction $check [crossing $end $tile $direction] [path_line $end]"
            if {![llength $worst] || [get_property $end slack] < [lindex $worst 0]} {
                set worst [list [get_property $end slack] $tile $where $pins]
            }
        }
        if {[llength $worst]} {
            lassign $worst slack tile where pins
            paths_heading "WORST $check PATH [expr {$direction eq "in" ? "INTO" : "OUT OF"}] A TILE ($tile)"
            report_checks -path_delay $side $where $pins -format full_clock_expanded -digits 1 >> $paths_file
        }
    }
}

puts $report [format "END %.1f s %.2f GB" [expr {([clock milliseconds] - $started) / 1000.0}] \
    [expr {[sta::memory_usage] / 1e9}]]
close $report
