# Layout picture of a stage's DEF
# Arguments by environment: PICTURE_DEF, PICTURE_PNG, and PICTURE_VIEW (density or clock).

source flow/settings.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $::env(PICTURE_DEF)

# Macros, pins and either the density of the cells or the clock's wires, without the grid
# At this size single cells fall under a pixel and would not be drawn, so their density is shown instead. On a
# routed design the signal wires would cover everything, so only the clock nets are drawn there.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(PICTURE_VIEW) eq "clock"} {
    lappend options -display_option {Nets/Signal false}
} else {
    lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width 640 {*}$options $::env(PICTURE_PNG)
