# Detailed route, antenna cure and fill cells

source flow/common.tcl
set ::clock_tree_built 1
open_stage 9_global_route $timing_corners
set reports $flow_dir/reports

set route_args [list -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -verbose 1]
detailed_route -output_drc $reports/10_detail_route_drc.rpt {*}$route_args

# Antennas left on the detailed routes get diodes, and the touched nets are routed again.
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/10_detail_route_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/10_detail_route_antenna.rpt

# Fill cells only: the decap cells break the Metal1 rules of the kit where they abut.
filler_placement $fill_cells
check_placement -verbose
save_stage 10_detail_route
