source flow/dbf_top/setup.tcl

set start $::env(ECO_START)
set gate_list $::env(ECO_GATES)

read_views
read_db $start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $func_sdc
read_spef $::env(ECO_START_SPEF)

# LAYERS
# The highest metal of each net's release 2.1 wiring. The fix may rebuild only nets that stay
# on M1 to M4, the layers that it may change.
set top_metal 4
set net_metal {}
set channel [open $::env(ECO_NET_LAYERS)]
foreach line [split [read $channel] \n] {
    if {$line ne ""} { dict set net_metal {*}[split $line \t] }
}
close $channel

proc low_net {net} {
    set name [string map {\\ ""} [$net getName]]
    expr {[string match eco_* $name] || ([dict exists $::net_metal $name] && [dict get $::net_metal $name] <= $::top_metal)}
}

# GATE LIST
set gates {}
set moves {}
set clock_registers {}
set channel [open $gate_list]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [lmap field [split $line |] {string trim $field}]
    switch [lindex $fields 0] {
        move    { lappend moves [lrange $fields 1 2] }
        clock   { set clock_registers [lindex $fields 1] }
        default { lappend gates $fields }
    }
}
close $channel

# NAMES
# The database keeps the escapes of the DEF, which the gate list leaves out.
proc plain {name} {
    string map {\\ ""} $name
}

proc glob_pattern {pattern} {
    string map {[ \\[ ] \\]} $pattern
}

set instances {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} continue
    dict set instances [plain [$inst getName]] $inst
}

# PLACES
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# A net counts by its driver, and a new net by the spares already on it.
proc net_centre {nets} {
    set x 0.0
    set y 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![string match eco_* [$net getName]] && ![$iterm isOutputSignal]} continue
            lassign [centre [$iterm getInst]] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "gate list: no net $name in the start database" }
    return $net
}

# Existing nets of the gate list, and new ones as they are made.
set touched {}
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} { lappend ::touched $net }
}

proc list_net {name} {
    if {[string match @* $name] || $name eq "-"} { return "" }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} { error "gate list: no net $name in the start database" }
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    return $net
}

set read_nets {}
foreach gate $gates {
    foreach pin [lindex $gate 2] {
        set name [lindex [split $pin =] 1]
        if {![string match eco_* $name] && ![string match @* $name]} { lappend read_nets [find_net $name] }
    }
}
set patch_centre [net_centre $read_nets]
puts "patch centre: $patch_centre um, from [llength $read_nets] existing nets"

# SPARES
# A free spare is one whose output is open and that this patch has not used.
set used {}
proc free_spare {cell near} {
    set best ""
    set best_distance 1e9
    dict for {name inst} $::instances {
        if {![string match spare_* $name] || [string match spare_revision_* $name]} continue
        if {[[$inst getMaster] getName] ne "${cell}_ASAP7_75t_L"} continue
        if {[lsearch -exact $::used $name] >= 0} continue
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
        }
        if {!$open} continue
        set d [distance [centre $inst] $near]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} { error "no free spare $cell" }
    lappend ::used [$best getName]
    return $best
}

# Spares, the revision ties and their nets are dont_touch, which an edit lifts for the moment
# that it needs.
proc connect {iterm net} {
    set inst [$iterm getInst]
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set old_keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_keep
    }
    if {$net ne ""} {
        set net_keep [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_keep
        touch $net
    }
    $inst setDoNotTouch $keep
}

set record {}
set placeholders {}
foreach gate $gates {
    lassign $gate name cell pins function
    # A gate goes nearest the drivers of its existing input nets, so that weak drivers gain
    # short wires. One with no such input goes among the spares already on its nets.
    set inputs {}
    set nets {}
    foreach pin $pins {
        set net [list_net [lindex [split $pin =] 1]]
        if {$net eq "" || [llength [$net getITerms]] == 0} continue
        lappend nets $net
        if {![string match eco_* [$net getName]]} { lappend inputs $net }
    }
    set near [net_centre [expr {[llength $inputs] ? $inputs : $nets}]]
    if {$near eq ""} { set near $patch_centre }
    set inst [free_spare $cell $near]
    foreach pin $pins {
        lassign [split $pin =] pin_name net_name
        set iterm [$inst findITerm $pin_name]
        if {[string match @* $net_name]} {
            dict set placeholders $net_name [list $inst $iterm]
        } else {
            connect $iterm [list_net $net_name]
        }
    }
    lappend record [list $name [$inst getName] $cell [format %.1f [distance [centre $inst] $near]] $pins $function]
    if {$name eq "flag"} { set flag $inst }
}

# MOVED PINS
foreach move $moves {
    lassign $move pin net_name
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    if {![dict exists $instances $inst_name]} { error "gate list: no instance $inst_name" }
    set inst [dict get $instances $inst_name]
    connect [$inst findITerm $pin_name] [list_net $net_name]
    lappend record [list move $inst_name [[$inst getMaster] getName] - $pin_name=$net_name -]
}

# CLOCK TAP
# Leaf nets of the core tree near the flag, and the one whose arrival lies nearest the mean
# arrival of the registers that the flag's paths start or end at.
proc clock_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set flag_place [centre $flag]
set arrivals {}
foreach pattern $clock_registers {
    dict for {name inst} $instances {
        if {![string match [glob_pattern $pattern] $name]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        dict set arrivals $name [clock_arrival $iterm]
    }
}
if {[dict size $arrivals] == 0} { error "clock tap: no register matches the gate list" }
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

set tap ""
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_column_* [$net getName]] || ![low_net $net]} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
    }
    if {$driver eq "" || [distance [centre [$driver getInst]] $flag_place] > 20.0} continue
    set late 0.0
    foreach sink $sinks { set late [expr {max($late, [clock_arrival $sink])}] }
    set offset [expr {abs($late - $mean)}]
    if {$tap eq "" || $offset < $tap_offset} {
        set tap $net
        set tap_offset $offset
        set tap_arrival $late
    }
}
if {$tap eq ""} { error "clock tap: no leaf of the core tree within 20 um of the flag" }
lassign [dict get $placeholders @clock] inst iterm
connect $iterm $tap

# SCAN STITCH
# The core chain link whose detour through the flag is shortest. Both ends are top registers on
# the core clock.
proc core_register {inst} {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} { return 0 }
    set clock [[$inst findITerm CLK] getNet]
    expr {$clock ne "NULL" && [string match *_clk_* [$clock getName]]}
}

set link ""
foreach inst [dict values $instances] {
    if {![core_register $inst]} continue
    set scan_net [[$inst findITerm SI] getNet]
    if {$scan_net eq "NULL" || ![low_net $scan_net]} continue
    set from ""
    foreach iterm [$scan_net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "QN" && [core_register [$iterm getInst]]} {
            set from [$iterm getInst]
        }
    }
    if {$from eq ""} continue
    set detour [expr {[distance [centre $from] $flag_place] + [distance $flag_place [centre $inst]] \
        - [distance [centre $from] [centre $inst]]}]
    if {$link eq "" || $detour < $link_detour} {
        set link [list $from $inst $scan_net]
        set link_detour $detour
    }
}
lassign $link link_from link_to link_net
lassign [dict get $placeholders @scan_in] inst iterm
connect $iterm $link_net
connect [$link_to findITerm SI] [list_net eco_flag_n]

# The scan enable buffer net nearest the flag that drives fewer than 24 pins.
set enable ""
foreach net [$block getNets] {
    if {![string match scan_en_tree_* [$net getName]] || ![low_net $net]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads >= $scan_en_fanout} continue
    set d [distance [net_centre [list $net]] $flag_place]
    if {$enable eq "" || $d < $enable_distance} {
        set enable $net
        set enable_distance $d
    }
}
lassign [dict get $placeholders @scan_enable] inst iterm
connect $iterm $enable

# LAYER RULE
set high {}
foreach net $touched {
    if {![low_net $net]} { lappend high [$net getName] }
}
if {[llength $high]} { error "touched nets with wiring above M$top_metal: $high" }

# RECORD
# Each spare with the farthest pin that its output now drives.
set channel [open $results/spares_used.tsv w]
puts $channel "gate\tinstance\tcell\tload_distance_um\tpins\tfunction"
foreach row $record {
    set inst [dict get $instances [lindex $row 1]]
    set farthest 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            set farthest [expr {max($farthest, [distance [centre $inst] [centre [$load getInst]]])}]
        }
    }
    lset row 3 [format %.1f $farthest]
    puts $channel [join $row \t]
}
close $channel

set channel [open $results/patch_record.txt w]
puts $channel "flag [$flag getName] at [lmap v $flag_place {format %.2f $v}] um"
puts $channel "clock tap [$tap getName], late arrival [format %.1f $tap_arrival] ps at the slow corner"
dict for {name arrival} $arrivals {
    puts $channel "  register $name arrival [format %.1f $arrival] ps, skew to the tap [format %+.1f [expr {$tap_arrival - $arrival}]] ps"
}
puts $channel "scan link [$link_from getName] -> flag -> [$link_to getName] on [$link_net getName], detour [format %.1f $link_detour] um"
puts $channel "scan enable [$enable getName], [format %.1f $enable_distance] um"
close $channel

# TOUCHED NETS
# Their wiring goes, and the router rebuilds it with every other net held.
set channel [open $results/touched_nets.txt w]
foreach net $touched {
    puts $channel [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $channel
puts "touched nets: [llength $touched]"

write_db $results/1_patch.odb
write_def $results/1_patch.def
