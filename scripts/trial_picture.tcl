set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef build/dbf_tile/views/dbf_tile.lef
read_def build/dbf_top/3_place.def
set block [ord::get_db_block]

# MARKS
# Each failing endpoint marks its register. A path that ends on a tile pin or a port marks the
# register that starts it, so that no whole tile is marked. The marks are drawn on the picture
# afterwards, in microns of the die.
proc register_of {name} {
    if {![string match */* $name]} { return "" }
    # The DEF keeps the brackets of the names escaped.
    set inst [$::block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq "dbf_tile"} { return "" }
    return $inst
}

set microns [$block getDbUnitsPerMicron]
set source [open $::env(TRIAL_ENDPOINTS)]
set marks [open $::env(TRIAL_MARKS) w]
gets $source
set marked 0
while {[gets $source line] >= 0} {
    lassign [split $line \t] class slack start end
    if {$slack >= 0} continue
    set inst [register_of $end]
    if {$inst eq ""} { set inst [register_of $start] }
    if {$inst eq ""} {
        puts "trial picture: no register for $start to $end"
        continue
    }
    lassign [$inst getLocation] x y
    puts $marks [format "%s\t%s\t%.2f\t%.2f" $class $slack [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
    incr marked
}
close $source
close $marks
puts "trial picture: $marked endpoints marked"

set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $microns} }]
save_image -area $area -width 1800 {*}$options $::env(TRIAL_IMAGE)
