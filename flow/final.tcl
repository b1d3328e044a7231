# Final database, DEF, netlist, constraints and parasitics for sign-off and hand-off

source flow/common.tcl
set ::clock_tree_built 1
open_stage 10_shift_eco $timing_corners
set final_dir $flow_dir/final
set reports $flow_dir/reports
file mkdir $final_dir

# Supplies of the fill cells
connect_supplies

write_db $final_dir/dbf_final.odb
write_def $final_dir/dbf_final.def
write_verilog -remove_cells $fill_cells $final_dir/dbf_final.v
write_sdc $final_dir/dbf_final.sdc

report_design_area
