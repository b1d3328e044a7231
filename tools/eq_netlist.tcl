# The netlist of synthesis or of a layout stage without the scan outputs, for the equivalence proof
source flow/common.tcl
read_libraries
if {$::env(PROOF_STAGE) eq "synth"} {
    read_verilog $synth_netlist
    link_design dbf
} else {
    read_db $flow_dir/$::env(PROOF_STAGE).odb
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(PROOF_NETLIST)
