source flow/common/kit.tcl

set corner $::env(REPORT_CORNER)
set level [expr {[info exists ::env(REPORT_LEVEL)] ? $::env(REPORT_LEVEL) : "top"}]
set vts {L R SL}

proc fail {message} {
    puts "FAIL clock report: $message"
    exit 1
}

if {$level ni {top tile}} { fail "REPORT_LEVEL must be top or tile" }
if {$corner ni {slow fast}} { fail "REPORT_CORNER must be slow or fast" }

# VIEWS
# A database from the router's own session carries its LEFs, a DEF needs them read first.
if {[info exists ::env(REPORT_DB)]} {
    set layout $::env(REPORT_DB)
    if {![file exists $layout]} { fail "no layout $layout" }
    read_db $layout
} else {
    set layout $::env(REPORT_DEF)
    if {![file exists $layout]} { fail "no layout $layout" }
    kit_read_lef $vts
    if {$level eq "top"} {
        read_lef $platform/lef/fakeregfile_64x64.lef
        read_lef $::env(TILE_LEF)
    }
    read_def $layout
}
foreach file [kit_liberty [dict get {slow SS fast FF} $corner] $vts] { read_liberty $file }
if {$level eq "top"} {
    if {![file exists $::env(TILE_LIB)]} { fail "no tile view $::env(TILE_LIB)" }
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty $::env(TILE_LIB)
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/dbf_$level.func.sdc
kit_wire_rc
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} { fail "no parasitics $spef" }
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The OCV derates of the SDC are taken off, so that the arrivals are the tree's own latency
# and their spread is skew, not derate.
unset_timing_derate

# TILE INSERTION DELAY
# The tile's model gives the shortest and longest way from its clock pin to its registers as
# tables of the pin's slew. The rising edge is taken, as every register samples on it.
proc tile_insertion {file type slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern "timing_type : ${type}_clock_tree_path;"
    append pattern {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
    if {![regexp $pattern $text -> template values]} {
        fail "no ${type}_clock_tree_path in $file"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp -start $start {index_1\("([^"]+)"\)} $text -> index]} {
        fail "no slew index for $template in $file"
    }
    set xs [split $index ,]
    set ys [split $values ,]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        if {$slew <= [lindex $xs $i] || $i == [llength $xs] - 1} {
            set x0 [lindex $xs [expr {$i - 1}]]
            set x1 [lindex $xs $i]
            set y0 [lindex $ys [expr {$i - 1}]]
            set y1 [lindex $ys $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}

proc arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        fail "no clock arrival at [get_full_name $pin] ($early, $late)"
    }
    list [get_full_name $pin] $early $late
}

# SINKS
# The configuration bus's registers hang on a leaf of their own that runs ahead of the tree on
# purpose, so they are a group of their own and the registers' skew is the tree's.
set groups {registers {} early_leaf {} macros {} tile_pins {} tiles {} apb {}}
set unclocked 0
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} { incr unclocked; continue }
    set name [get_full_name [lindex $clocks 0]]
    set group [expr {$name eq "pclk" ? "apb" : "registers"}]
    if {[get_full_name [get_nets -of_objects $pin]] eq "clk_early_leaf"} { set group early_leaf }
    dict lappend groups $group [arrivals $pin]
}
if {$level eq "top"} {
    foreach pin [concat [get_pins -hierarchical */rclk] [get_pins -hierarchical */wclk]] {
        dict lappend groups macros [arrivals $pin]
    }
    foreach pin [get_pins u_tile_*/clk] {
        lassign [arrivals $pin] name early late
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $slew]} { fail "no clock slew at $name" }
        dict lappend groups tile_pins [list $name $early $late]
        set shortest [tile_insertion $::env(TILE_LIB) min $slew]
        set longest [tile_insertion $::env(TILE_LIB) max $slew]
        dict lappend groups tiles [list $name [expr {$early + $shortest}] [expr {$late + $longest}] $shortest $longest]
    }
}

# Every level has registers on clk. The top also has two clock pins on each of its
# delay-line macros, one on each tile, and the APB registers. The macros and tiles are
# counted in the database, since the configurations differ in the number of macros.
if {![llength [dict get $groups registers]]} { fail "no registers on clk" }
if {$level eq "top"} {
    set macro_count 0
    set tile_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {[$master getName] eq "fakeregfile_64x64"} { incr macro_count } else { incr tile_count }
    }
    set pins [llength [dict get $groups macros]]
    if {!$macro_count || $pins != 2 * $macro_count} { fail "$pins macro clock pins, expected [expr {2 * $macro_count}]" }
    set pins [llength [dict get $groups tile_pins]]
    if {!$tile_count || $pins != $tile_count} { fail "$pins tile clock pins, expected $tile_count" }
    if {![llength [dict get $groups apb]]} { fail "no registers on pclk" }
}

# TREE CELLS
# Each clock is walked from its port through buffers, inverters and clock gates. Hold
# buffers are found by the names that the router's hold repair gives them.
proc tree_cells {net} {
    set buffers 0
    set gates 0
    set masters {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $master -> kind]} {
                if {$kind eq "ICG"} { incr gates } else { incr buffers; dict incr masters $master }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    list $buffers $gates $masters
}

set block [ord::get_db_block]
set trees {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "clock $name has no port" }
    dict set trees $name [tree_cells [$port getNet]]
}

set hold {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { dict incr hold [[$inst getMaster] getName] }
}

# REPORT
# The earliest arrival comes from the early analysis and the latest from the late one. Skew
# is the spread of the late arrivals alone, so that it leaves out the analyses' own difference.
proc summary {sinks} {
    set earliest [lindex [lsort -real -index 1 $sinks] 0]
    set by_late [lsort -real -index 2 $sinks]
    set latest [lindex $by_late end]
    set skew [expr {[lindex $latest 2] - [lindex $by_late 0 2]}]
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
    list [llength $sinks] [lindex $earliest 1] [lindex $latest 2] $mean $skew [lindex $earliest 0] [lindex $latest 0]
}

proc masters {counts} {
    join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { set _ "$count $master" }] ", "
}

puts "CLOCK REPORT $level, corner $corner, [expr {$spef ne "" ? "extracted" : "estimated"}] parasitics, no OCV derate, ps from the clock port"
puts "layout $layout"
puts [format "%-10s %6s %8s %8s %8s %8s" group sinks earliest latest mean skew]
set rows [expr {$level eq "top" ? {registers early_leaf macros tile_pins tiles apb} : {registers}}]
foreach group $rows {
    set sinks [dict get $groups $group]
    if {![llength $sinks]} continue
    lassign [summary $sinks] count earliest latest mean skew
    puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group $count $earliest $latest $mean $skew]
}
set core [concat [dict get $groups registers] [dict get $groups early_leaf] [dict get $groups macros] [dict get $groups tiles]]
lassign [summary $core] count earliest latest mean skew
puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" clk_all $count $earliest $latest $mean $skew]
if {$level eq "top"} {
    puts "clk_all takes the top's registers, the early leaf, the macros and the tiles' registers through the model."
}
puts "registers without a clock: $unclocked"

# The flow hangs the configuration bus's registers on their leaf to run ahead of the tree's
# registers by the level's setting, which is read from the flow's settings of this layout.
if {$level eq "top"} {
    set settings flow/[[ord::get_db_block] getName]/settings.tcl
    if {![file exists $settings]} { fail "no flow settings $settings" }
    source $settings
    if {![info exists early_leaf_lead]} { fail "$settings sets no early_leaf_lead" }
    set leaf_mean [lindex [summary [dict get $groups early_leaf]] 3]
    set register_mean [lindex [summary [dict get $groups registers]] 3]
    puts [format "early leaf: %.1f ps ahead of the registers' mean, setting %.1f ps at SS" \
        [expr {$register_mean - $leaf_mean}] $early_leaf_lead]
}
foreach group $rows {
    if {$group in {tile_pins apb} || ![llength [dict get $groups $group]]} continue
    lassign [summary [dict get $groups $group]] count earliest latest mean skew first last
    puts "$group: earliest $first, latest $last"
}
dict for {name tree} $trees {
    lassign $tree buffers gates counts
    puts "clock tree $name: $buffers buffers and inverters, $gates clock gates ([masters $counts])"
}
puts "hold buffers: [tcl::mathop::+ 0 {*}[dict values $hold]] ([masters $hold])"
if {$level eq "top"} {
    puts "tile clock pins, arrival, the model's clock tree and the tile's registers:"
    foreach sink [dict get $groups tiles] pin [dict get $groups tile_pins] {
        puts [format "  %-14s pin %6.1f to %6.1f, tree %5.1f to %5.1f, registers %6.1f to %6.1f" \
            [lindex $pin 0] [lindex $pin 1] [lindex $pin 2] [lindex $sink 3] [lindex $sink 4] [lindex $sink 1] [lindex $sink 2]]
    }
}
puts "END CLOCK REPORT"
