# ECO on the routed design in functional mode: port buffers on the scan inputs, electrical and timing repair on
# extracted wires, and the wires that pass a macro pin at the detailed route's last markers routed again

source flow/common.tcl
set ::clock_tree_built 1
open_stage 10_detail_route $timing_corners
set reports $flow_dir/reports
set block [ord::get_db_block]

# Fill cells leave again, so that antenna diodes find room
remove_fillers

# Markers of the router's report: the nets and the box of each
proc read_markers {report} {
    set markers {}
    set nets {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line - sources]} {
            set nets [lmap source [lsearch -all -inline $sources net:*] { string range $source 4 end }]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x1 y1 x2 y2]} {
            lappend markers [list $nets [list $x1 $y1 $x2 $y2]]
        }
    }
    close $file
    return $markers
}

# A net whose macro pin lies within a micron of the box
proc pin_near {net box} {
    lassign [lmap value $box { microns $value }] x1 y1 x2 y2
    set reach [microns 1.0]
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set pin [$iterm getBBox]
        if {[$pin xMax] >= $x1 - $reach && [$pin xMin] <= $x2 + $reach && [$pin yMax] >= $y1 - $reach && [$pin yMin] <= $y2 + $reach} {
            return 1
        }
    }
    return 0
}

# The pin's own net stays; the other wires at the marker are taken up.
set rerouted {}
foreach marker [read_markers $reports/10_detail_route_drc.rpt] {
    lassign $marker names box
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [pin_near $net $box] || $name in $rerouted} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "route ECO: [llength $rerouted] nets routed again: $rerouted"

# Scan inputs that the stitch joined straight to a flop get a buffer of their own.
set buffered 0
foreach bterm [$block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} continue
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [lindex $loads 0]]} continue
    insert_buffer -buffer_cell $scan_buffer -net [$net getName] -buffer_name scan_in_buffer -net_name scan_in_net
    incr buffered
}
puts "route ECO: $buffered scan inputs buffered"
detailed_placement

# Repair on extracted wires
# Slew and load limits that the estimates missed, setup and hold are repaired, and the changed nets routed again.
# The extraction takes the slow corner's capacitance, as sign-off does there, so setup is repaired against the
# wires it will be judged on. Hold at the fast corner then reads a little long, which its margin covers, and the
# shift-mode stage repairs hold with the fast corner's capacitance.
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -verbose 1]
set extract_args [list -ext_model_file [corner_rules slow]]
source tools/route_repair.tcl

detailed_route -output_drc $reports/10_route_eco_drc.rpt {*}$route_args
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/10_route_eco_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/10_route_eco_antenna.rpt

filler_placement $fill_cells
check_placement -verbose
save_stage 10_route_eco
