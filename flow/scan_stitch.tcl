# Scan stitch: eight chains ordered by the first global placement

source flow/common.tcl
source flow/scan_procs.tcl
open_stage 4_global_place

stitch_scan_chains

connect_supplies
save_stage 5_scan_stitch
