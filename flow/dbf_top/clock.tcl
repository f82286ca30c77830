source flow/dbf_top/setup.tcl
source flow/dbf_top/scan.tcl

read_views
stage_load 3_place
read_sdc $func_sdc
set_wires
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# DELAY-LINE MACRO CLOCKS
# The tree builder gives macros a tree of their own and clocks them well before the flops.
# Their clock pins leave the net for the build and then join the leaf net of the nearest
# register, which puts them at the registers' own level.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach name {rclk wclk} {
        set pin [$inst findITerm $name]
        if {[$pin getNet] eq "NULL"} continue
        $pin disconnect
        lappend macro_clock_pins $pin
    }
}

# TREE
clock_tree_synthesis {*}$::env(FLOW_CTS_ARGS) -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {[clock_port $clock] eq "clk"} { lappend registers [concat [list $clock] [lrange [$clock getAvgXY] 1 2]] }
}
foreach pin $macro_clock_pins {
    lassign [$pin getAvgXY] found x y
    set nearest [lindex [lsort -integer -index 0 [lmap register $registers {
        list [expr {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y)}] [lindex $register 0]
    }]] 0 1]
    $pin connect [$nearest getNet]
}

# REPAIR BEHIND THE TREE
# The port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 4_clock
report_clock_skew -digits 1 > $reports/4_clock.skew.txt
stage_save 4_clock
