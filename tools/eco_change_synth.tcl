# gatesyn script: the logic that a late change adds, alone, without clock gates
# Arguments: output folder, top module, constraints, then the RTL files.
lassign $argv out top sdc
set sources [lrange $argv 3 end]

set_thread_count 2

source flow/settings.tcl
foreach file $slow_liberty {
    read_liberty $file
}
foreach file $lef_files {
    read_lef $file
}

# The same cells as the design's synthesis; the stage swaps the flops for their scan twins.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dl?r* sg13g2_dlh* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

read_rtl -top $top {*}$sources

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc $sdc

synthesize
write_netlist $out/change.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
