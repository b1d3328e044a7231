# Timing and routability of the placed design at the slow corner

source flow/common.tcl
open_stage 6_detail_place
set reports $flow_dir/reports
file mkdir $reports

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 > $reports/6_place_timing.rpt
report_checks -path_delay max -format end -group_path_count 50 > $reports/6_place_endpoints.rpt
report_wns -digits 3 > $reports/6_place_wns.rpt
report_tns -digits 3 > $reports/6_place_tns.rpt
# Scheduler loop and SRAM read paths
set sched_cells [get_cells u_sched.*]
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set loops [open $reports/6_place_loops.rpt w]
puts $loops "scheduler loop, worst slack: [get_property [lindex [find_timing_paths -from $sched_cells -to $sched_cells -path_delay max] 0] slack]"
puts $loops "sram read paths, worst slack: [get_property [lindex [find_timing_paths -from $sram_cells -path_delay max] 0] slack]"
close $loops
report_checks -from $sched_cells -to $sched_cells -path_delay max -digits 3 >> $reports/6_place_loops.rpt
report_checks -from $sram_cells -path_delay max -group_path_count 5 -format end -digits 3 >> $reports/6_place_loops.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_electrical.rpt

global_route -allow_congestion -congestion_report_file $reports/6_place_congestion.rpt -verbose
write_guides $flow_dir/6_place.guide
