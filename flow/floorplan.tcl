# Floorplan: outline, macros, keep-outs and pins

source flow/common.tcl
source flow/floorplan_procs.tcl

read_libraries
read_verilog $synth_netlist
link_design dbf
read_sdc $layout_sdc
corner_wire_rc slow

set block [ord::get_db_block]
set db [ord::get_db]

# Areas from the netlist
# The scan swap that follows grows every flop to its scan twin, and layout adds cells of its own, so both are counted now.
set cell_area 0.0
set macro_area 0.0
set swap_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_swap [$master getName]]} {
        set twin [$db findMaster [dict get $scan_swap [$master getName]]]
        set swap_growth [expr {$swap_growth + [master_area $twin] - $area}]
    }
}
set cell_area [expr {$cell_area * $layout_growth + $swap_growth}]

# Macro sizes, turned and upright
set line_buffer [$db findMaster $line_buffer_master]
set pair_buffer [$db findMaster $pair_buffer_master]
set turned_width [to_microns [$line_buffer getHeight]]
set turned_height [to_microns [$line_buffer getWidth]]
set bank_width [to_microns [$pair_buffer getWidth]]
set bank_height [to_microns [$pair_buffer getHeight]]

# Channel widths from the nets they pass
lassign [site_size $site_name] site_width row_height
set vertical_capacity [track_capacity $vertical_layers x]
set horizontal_capacity [track_capacity $horizontal_layers y]
set line_buffer_channel [grid_up [expr {$line_buffer_mouth_nets / $vertical_capacity * $channel_reserve}] $site_width]
set pair_buffer_channel [grid_up [expr {$pair_buffer_channel_nets / $horizontal_capacity * $channel_reserve}] $row_height]
set pair_width [expr {2 * $turned_width + $line_buffer_channel}]
set tier_width [expr {6 * $pair_width + 5 * 2 * $halo_back}]

# Outline
# The core holds the macros and the cells at the target utilization, 1.4 times as wide as high, and at least
# as wide as the line-buffer tier with a back halo at each end.
set core_area [expr {$macro_area + $cell_area / $target_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_width [expr {max($core_width, $tier_width + 2 * $halo_back)}]
set core_height [expr {$core_area / $core_width}]
set core_width [grid_up $core_width $site_width]
set core_height [grid_up $core_height $row_height]
set margin_x [grid_up $core_margin $site_width]
set margin_y [grid_up $core_margin $row_height]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source flow/tracks.tcl
puts [format "outline: cells %.0f um2 (scan swap %.0f), macros %.0f um2, core %.2f x %.2f um, channels %.2f and %.2f um" \
    $cell_area $swap_growth $macro_area $core_width $core_height $line_buffer_channel $pair_buffer_channel]

# Line-buffer tier along the north edge
set tier_left [snap [expr {$core_left + ($core_width - $tier_width) / 2.0}] $site_width]
set tier_bottom [snap [expr {$core_top - $turned_height - $core_bottom}] $row_height]
set tier_bottom [expr {$tier_bottom + $core_bottom}]
set x $tier_left
foreach pair $line_buffer_pairs {
    lassign $pair west east
    # The macros' Metal2 pins lie flush with the pin edge, so each edge is put where the first Metal2 track
    # outside it leaves a wire clear of the pins (route-1: markers at the pins of the west macros).
    set x [expr {$x + [track_clearance_shift [expr {$x + $turned_width}] $pin_track_offset]}]
    place_macro_by_name [format $line_buffer_pattern $west] $line_buffer_master $x $tier_bottom R90
    set channel_left [expr {$x + $turned_width}]
    set x [expr {$channel_left + $line_buffer_channel}]
    set x [expr {$x + [track_clearance_shift $x [expr {$track_pitch - $pin_track_offset}]]}]
    place_macro_by_name [format $line_buffer_pattern $east] $line_buffer_master $x $tier_bottom MXR90
    add_channel_blockage $channel_left $tier_bottom $x $core_top
    set x [grid_up [expr {$x + $turned_width + 2 * $halo_back}] $site_width]
}

# Pair buffer in the south-west
# Lower row mirrored and upper row upright, so that all pins face the channel between them.
set pair_left [snap [expr {$core_left + $ingress_width}] $site_width]
set corridor_left [grid_up [expr {$pair_left + $bank_width}] $site_width]
set east_column [expr {$corridor_left + $clock_corridor}]
set upper_row [expr {$core_bottom + [grid_up [expr {$bank_height + $pair_buffer_channel}] $row_height]}]
lassign $pair_buffer_banks lower_west lower_east upper_west upper_east
place_macro_by_name [format $pair_buffer_pattern $lower_west] $pair_buffer_master $pair_left $core_bottom MX
place_macro_by_name [format $pair_buffer_pattern $lower_east] $pair_buffer_master $east_column $core_bottom MX
place_macro_by_name [format $pair_buffer_pattern $upper_west] $pair_buffer_master $pair_left $upper_row R0
place_macro_by_name [format $pair_buffer_pattern $upper_east] $pair_buffer_master $east_column $upper_row R0
set pair_right [expr {$east_column + $bank_width}]
set pair_top [expr {$upper_row + $bank_height}]
add_channel_blockage $pair_left [expr {$core_bottom + $bank_height}] $pair_right $upper_row
# The channel's east end holds no cells, so that all its tracks serve the read data that leaves there.
create_blockage -region [list [expr {$pair_right - $capture_reach}] [expr {$core_bottom + $bank_height}] $pair_right $upper_row]

# Rows and keep-outs
# The clock corridor between the two macro columns holds no rows, and is left to the trunk's wires.
set corridor [list [expr {$corridor_left - $halo_back}] $core_bottom [expr {$east_column + $halo_back}] $pair_top]
# Row pieces too narrow to meet straps of both nets are removed, among them the gaps between pairs, and then
# those in the corridor, which is wider than that.
cut_rows -halo_width_x $halo_pins -halo_width_y $halo_pins -row_min_width [expr {$strap_pitch + $strap_width}]
lassign $corridor corridor_x1 - corridor_x2
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [microns $corridor_x1] && [$box xMax] <= [microns $corridor_x2]} {
        odb::dbRow_destroy $row
    }
}
add_back_halos [list $corridor]

# Pins
set clock_x [expr {($corridor_left + $east_column) / 2.0}]
set ingress_y [expr {$core_bottom + $bank_height + ($upper_row - $core_bottom - $bank_height) / 2.0}]
set egress_y [expr {($core_bottom + $tier_bottom) / 2.0}]
place_pin_row west [ports_of $west_pins] $pin_layer_side $ingress_y $pin_pitch_side
place_pin_row east [ports_of $east_pins] $pin_layer_side $egress_y $pin_pitch_side
place_pin_row south [list $clock_pin] $pin_layer_south $clock_x $pin_pitch_south
set south_ports [ports_of $south_pins]
# The row starts east of the pair buffer's capture area, so that its wires keep out of the channel's east mouth.
set south_start [expr {$pair_right + $capture_clearance + $capture_reach + 2 * $halo_back}]
set south_center [expr {$south_start + [llength $south_ports] * $pin_pitch_south / 2.0}]
place_pin_row south $south_ports $pin_layer_south $south_center $pin_pitch_south

connect_supplies
report_floorplan_summary
save_stage 1_floorplan
