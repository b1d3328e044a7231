# gatesyn script: dbf at the slow corner
# Arguments: output folder, file list of the RTL, functional SDC.
lassign $argv out file_list sdc

set_thread_count 8

# Libraries as the layout reads them, macros last
source flow/settings.tcl
foreach file $slow_liberty {
    read_liberty $file
}
foreach file $lef_files {
    read_lef $file
}

# Cells left to later steps
# Scan flops come in by the scan swap, delay cells by hold repair, latches only as the lockup latch.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dl?r* sg13g2_dlh* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}

# RTL
set channel [open $file_list r]
set sources [split [string trim [read $channel]] "\n"]
close $channel
read_rtl -top dbf {*}$sources

# Register and polarity rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates
set_clock_gating -cells sg13g2_slgcp_1

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Instantiated gates stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/dbf_synth.v

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record $out/registers.txt
