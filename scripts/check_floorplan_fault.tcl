# Deliberate fault for the floorplan check: in_valid moved from the west edge to the east edge
source flow/settings.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $::env(FAULT_IN)

set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm in_valid]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set bottom [$box yMin]
    set top [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
}
write_def $::env(FAULT_OUT)
