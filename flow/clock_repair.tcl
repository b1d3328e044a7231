# Setup and hold repair on the clock tree, at the slow and fast corners

source flow/common.tcl
set ::clock_tree_built 1
open_stage 7_clock_tree $timing_corners

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3
report_design_area
save_stage 8_clock_repair
