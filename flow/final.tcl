# Final database, DEF, netlist, constraints and parasitics for sign-off and hand-off

source flow/common.tcl
set ::clock_tree_built 1
open_stage 10_shift_eco $timing_corners
set final_dir $flow_dir/final
set reports $flow_dir/reports
file mkdir $final_dir

# Supplies of the fill cells
connect_supplies

# Extraction drops the router's patches, so the database and DEF are written first.
write_db $final_dir/dbf_final.odb
write_def $final_dir/dbf_final.def
write_verilog -remove_cells $fill_cells $final_dir/dbf_final.v
write_sdc $final_dir/dbf_final.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/dbf_final.spef

# Reports at both corners
report_wns -digits 3 > $reports/11_final_wns.rpt
report_tns -digits 3 > $reports/11_final_tns.rpt
report_worst_slack -min -digits 3 > $reports/11_final_hold.rpt
report_clock_latency -digits 3 > $reports/11_final_clock.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/11_final_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/11_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_final_electrical.rpt
report_design_area
