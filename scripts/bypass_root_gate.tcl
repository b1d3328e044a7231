# Deliberate fault for the gating and power checks: the datapath's root clock gate bypassed
# Every load of the gate's output is moved to its clock input. Reads FAULT_IN, writes FAULT_OUT (both DEF).

source flow/settings.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $::env(FAULT_IN)

set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
    if {[regexp {^u_datapath_gate[./]u_cell$} [$inst getName]]} {
        set gate $inst
    }
}
if {$gate eq ""} {
    puts "bypass_root_gate: no root gate found"
    exit 1
}
set clock_net [[$gate findITerm CLK] getNet]
set gated_net [[$gate findITerm GCLK] getNet]
set moved 0
foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    $iterm disconnect
    $iterm connect $clock_net
    incr moved
}
puts "bypass_root_gate: $moved loads of [$gate getName] moved to [$clock_net getName]"
write_def $::env(FAULT_OUT)
