# Parasitics of the final layout for each corner, extracted by OpenROAD from the final DEF

source flow/common.tcl
set final_dir $flow_dir/final

foreach file $lef_files {
    read_lef $file
}
read_def $final_dir/dbf_final.def

# One extraction with the kit's rules gives the typical corner. The slow and fast files are the same network
# with the capacitance unit scaled, as sign-off reads them.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/dbf_final.spef
foreach corner {slow fast} {
    scale_spef $final_dir/dbf_final.spef $final_dir/dbf_final_$corner.spef [dict get $wire_capacitance_scale $corner]
}
