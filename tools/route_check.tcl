# The router's own check of a routed database, with every layer's rules: one result line
# ROUTE_CHECK_DB: database; ROUTE_CHECK_REPORT: marker report; ROUTE_CHECK_FAULT: 1 plants a wire beside another
source flow/common.tcl
read_libraries
read_db $::env(ROUTE_CHECK_DB)
set block [ord::get_db_block]

# Fault input: a Metal2 wire of a new net laid a quarter pitch off a Metal2 track, along a routed net's extent
if {[info exists ::env(ROUTE_CHECK_FAULT)] && $::env(ROUTE_CHECK_FAULT)} {
    set layer [[ord::get_db_tech] findLayer Metal2]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set box [$wire getBBox]
        if {[$box dy] > [microns 20.0]} break
    }
    set x [expr {[snap [to_microns [$box xMin]] 0.48] + 0.12}]
    set fault [odb::dbNet_create $block planted_fault]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $fault]
    $encoder newPath $layer ROUTED
    $encoder addPoint [microns $x] [$box yMin]
    $encoder addPoint [microns $x] [$box yMax]
    $encoder end
    puts "route-check: fault planted along net [$net getName] at x = $x um"
}

detailed_route -check_only -output_drc $::env(ROUTE_CHECK_REPORT) -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer
set markers 0
set file [open $::env(ROUTE_CHECK_REPORT)]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $file
if {$markers == 0} {
    puts "route-check PASS: 0 markers in the router's check of $::env(ROUTE_CHECK_DB)"
} else {
    puts "route-check FAIL: $markers markers in the router's check of $::env(ROUTE_CHECK_DB), see $::env(ROUTE_CHECK_REPORT)"
}
