# Layout picture of a stage's DEF
# Arguments by environment: PICTURE_DEF, PICTURE_PNG.

source flow/settings.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# Macros, pins and the density of the cells, without the grid
# At this size single cells fall under a pixel and would not be drawn, so their density is shown instead.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] $::env(PICTURE_PNG)
