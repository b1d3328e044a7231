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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_electrical.rpt

global_route -allow_congestion -congestion_report_file $reports/6_place_congestion.rpt -verbose
write_guides $flow_dir/6_place.guide
