source flow/common/kit.tcl

# PICTURE
# Draws a saved stage from its DEF, since the router's own database does not open here.
set stage $::env(IMAGE_STAGE)
kit_read_lef $::env(IMAGE_VTS)
read_def $::env(RESULTS_DIR)/$stage.def
file mkdir $::env(RESULTS_DIR)/images
save_image -resolution 0.05 $::env(RESULTS_DIR)/images/$stage.png
