# Global route on the repaired clock tree, with timing on the routes' parasitics

source flow/common.tcl
set ::clock_tree_built 1
open_stage 8_clock_repair $timing_corners
set reports $flow_dir/reports
file mkdir $reports

# The route is kept even where it overflows, so that the congestion report can be read; the check below then
# stops the flow ahead of detailed routing.
global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose
estimate_parasitics -global_routing
report_wns -digits 3
report_worst_slack -min -digits 3

# Repair on the routes' parasitics
# Hold at the SRAM inputs and the SRAM read paths move most from the placement's estimate. The nets that the
# repair changes are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set block [ord::get_db_block]
set first_markers [$block findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $first_markers
}
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations -verbose

# The incremental route keeps the first route's wires and can leave a track or two of overflow beside the
# repaired nets, which it marks. Only then is the whole design routed once more, since a new route of a clean
# design can leave a track of its own. That route weighs no net by its slack: with the weights, critical nets
# kept their short paths past the line-buffer macros' lower corners, where a gcell has 3 tracks, and the route
# ended with a track of overflow (runs/route-5.rst).
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
    global_route -allow_congestion -congestion_iterations $congestion_iterations -critical_nets_percentage 0 \
        -congestion_report_file $reports/9_global_route_congestion.rpt -verbose
}

# Antenna diodes on the global routes, so that detailed routing starts with them in place
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/9_global_route_antenna.rpt
write_guides $flow_dir/9_global_route.guide

estimate_parasitics -global_routing
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_global_route_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/9_global_route_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/9_global_route_hold.rpt
save_stage 9_global_route
