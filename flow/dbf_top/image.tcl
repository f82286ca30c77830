set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).def

# The supply grid would hide the cells, so the picture leaves supply nets out, and the metal
# layers too unless IMAGE_HIDE names fewer.
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(IMAGE_HIDE)]} { set hidden $::env(IMAGE_HIDE) }
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 1800 {*}$options $::env(IMAGE_FILE)
