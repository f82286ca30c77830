set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
file mkdir $out

# INPUTS OF THE SIGN-OFF POWER RUN
# The Liberty list is taken from the run's own script, so that the cells and the macro views
# are exactly those that gave its figure.
set script [open $run/power/power.tcl]
set libraries {}
foreach line [split [read $script] \n] {
    regexp {^set ::so::libs \[list (.*)\]$} $line -> libraries
}
close $script
if {$libraries eq ""} {
    puts "power breakdown: no Liberty list in $run/power/power.tcl"
    exit 2
}

suppress_message STA 1212
foreach library $libraries { read_liberty $library }
read_db $run/layout/final.odb

set spef $run/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# The activity file fills an array in the sign-off's namespace.
namespace eval ::so {}
source $run/activity/activity.tcl

# CELLS BY KIND
set registers {}
set macros {}
set gates {}
set blocks {}
foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
        lappend registers $instance
    } elseif {[regexp {^fake(reg|ram)} $cell]} {
        lappend macros $instance
    } elseif {[regexp {^ICG} $cell]} {
        lappend gates $instance
    } elseif {![regexp {_ASAP7_} $cell]} {
        lappend blocks $instance
    }
}
puts "power breakdown: [llength $registers] registers, [llength $macros] macros, [llength $gates] clock gates, [llength $blocks] blocks"

proc full_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc instance_watts {instance} {
    return [sta::instance_power $instance [sta::cmd_scene]]
}

# ALL ACTIVITY
# Every activity is read before the first is changed: a change makes the next read or power
# query recompute the whole design.
set baseline {}
set still {}
foreach instance $registers {
    dict set baseline $instance [instance_watts $instance]
    set output_rate 0
    set output_duty 0
    foreach pin [get_pins -of_objects $instance] {
        if {[$pin is_pwr_gnd]} continue
        lassign [get_property $pin activity] rate duty
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name eq "CLK"} {
            dict set clock_rate $instance $rate
            continue
        }
        if {$pin_name in {Q QN} && $rate >= $output_rate} {
            set output_rate $rate
            set output_duty [expr {$pin_name eq "QN" ? 1.0 - $duty : $duty}]
        }
        lappend still $pin $duty
    }
    dict set output $instance [list $output_rate $output_duty]
}
foreach instance $macros {
    dict set baseline $instance [instance_watts $instance]
    foreach pin_name {rclk wclk ren_in wen_in} {
        set pin [get_pins [get_full_name $instance]/$pin_name]
        lassign [get_property $pin activity] rate duty
        dict set macro_pins $instance $pin_name [list $rate $duty]
        if {$pin_name in {rclk wclk}} { lappend still $pin $duty }
    }
}

# CLOCK PINS ALONE
# Every register pin but CLK is set still, with its duty kept, so that the state terms of the
# clock pin's power stay as in the workload. A Q or QN net is charged to its driver, so this
# also removes the register's switching power. The macro clocks go still instead, leaving the
# macro's power without its clock pins.
foreach {pin duty} $still {
    sta::set_power_pin_activity $pin 0 $duty
}

# REGISTER TABLE
# Rates are transitions per second, and the output's is the larger of Q and QN.
set table [open $out/registers.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w clock_pin_w clock_rate output_rate output_duty} \t]
foreach instance $registers {
    lassign [dict get $baseline $instance] internal switching leakage
    set clock_pin [lindex [instance_watts $instance] 0]
    puts $table [join [list [full_name $instance] [get_property $instance ref_name] $internal $switching $leakage \
        $clock_pin [dict get $clock_rate $instance] {*}[dict get $output $instance]] \t]
}
close $table

# MACRO TABLE
set table [open $out/macros.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w internal_without_clocks_w rclk_rate wclk_rate ren_rate ren_duty wen_rate wen_duty} \t]
foreach instance $macros {
    lassign [dict get $baseline $instance] internal switching leakage
    set without_clocks [lindex [instance_watts $instance] 0]
    set pins [dict get $macro_pins $instance]
    puts $table [join [list [full_name $instance] [get_property $instance ref_name] $internal $switching $leakage \
        $without_clocks [lindex [dict get $pins rclk] 0] [lindex [dict get $pins wclk] 0] \
        {*}[dict get $pins ren_in] {*}[dict get $pins wen_in]] \t]
}
close $table

# LOGIC CONES
# Each cell is listed with the register groups (name without bit index), clock gates, macros
# and output ports whose inputs it reaches through logic. Logic in front of a block's input is
# listed with the register groups that launch into it instead, because the block's own power
# comes from its own run.
proc reach {group cells} {
    global reached
    foreach instance $cells {
        set name [full_name $instance]
        if {![dict exists $reached $name] || $group ni [dict get $reached $name]} {
            dict lappend reached $name $group
        }
    }
}

set targets {}
set group_of {}
foreach instance $registers {
    set group [regsub {(\[[0-9]+\])?\$.*$} [full_name $instance] {}]
    dict set group_of [full_name $instance] $group
    set pin [get_pins -quiet [get_full_name $instance]/D]
    if {$pin ne ""} { dict lappend targets $group $pin }
}
foreach instance $gates {
    dict lappend targets [regsub {\.icg$} [full_name $instance] {}] [get_pins [get_full_name $instance]/ENA]
}
foreach instance $macros {
    dict set targets [full_name $instance] [get_pins -of_objects $instance -filter "direction == input"]
}
foreach port [get_ports -filter "direction == output"] {
    dict set targets "port:[get_full_name $port]" $port
}

set reached {}
dict for {group pins} $targets {
    reach $group [get_fanin -to $pins -flat -only_cells]
}
foreach instance $blocks {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        set cone [get_fanin -to $pin -flat -only_cells]
        set launchers {}
        foreach cell $cone {
            set name [full_name $cell]
            if {[dict exists $group_of $name] && [dict get $group_of $name] ni $launchers} {
                lappend launchers [dict get $group_of $name]
            }
        }
        if {$launchers eq ""} { set launchers [list [full_name $instance]] }
        foreach group $launchers { reach $group $cone }
    }
}

set table [open $out/cones.tsv w]
puts $table "instance\tgroups"
dict for {name groups} $reached {
    puts $table "$name\t[join $groups ,]"
}
close $table

puts "power breakdown: [dict size $targets] groups, [dict size $reached] cells in their cones"
puts "POWER BREAKDOWN FINISHED"
