# Scan swap: every flop to its scan twin, every clock gate's test enable to scan_en

source flow/common.tcl
source flow/scan_procs.tcl
open_stage 2_pdn

set swapped [swap_scan_flops]
lassign [connect_gate_test_enables] kept moved
puts "scan swap: $swapped flops, clock gates with scan_en $kept from the netlist and $moved from a tie"

connect_supplies
save_stage 3_scan_swap
