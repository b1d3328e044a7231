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

# Parasitics for each corner
# One extraction with the kit's rules gives the typical corner. The slow and fast files are the same network
# with the capacitance unit scaled, as sign-off reads them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/dbf_final.spef
foreach corner {slow fast} {
    scale_spef $final_dir/dbf_final.spef $final_dir/dbf_final_$corner.spef [dict get $wire_capacitance_scale $corner]
}
report_design_area
