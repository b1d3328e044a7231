# Database of a late change's synthesized netlist, for the equivalence proofs that read stages from databases

source flow/common.tcl
set_thread_count $::env(ECO_THREADS)
read_libraries
read_verilog $::env(ECO_SYNTH)
link_design dbf
write_db [file rootname $::env(ECO_SYNTH)].odb
