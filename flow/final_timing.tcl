# Timing of the final layout in one mode at one corner, with that corner's parasitics, as sign-off times it

source flow/common.tcl
set ::clock_tree_built 1
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set final_dir $flow_dir/final
set report $flow_dir/reports/11_final_${mode}_$corner

read_libraries [list $corner]
read_db $final_dir/dbf_final.odb
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/dbf_final_$corner.spef

set side [expr {$corner eq "slow" ? "max" : "min"}]
report_wns -digits 3 > $report.rpt
report_tns -digits 3 >> $report.rpt
report_worst_slack -min -digits 3 >> $report.rpt
report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -format end -digits 3 >> $report.rpt
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -fields {cap slew fanout} -digits 3 \
    > ${report}_paths.rpt
report_clock_latency -digits 3 >> $report.rpt
