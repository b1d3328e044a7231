# Netlist of synthesis or of a layout stage for the equivalence proof, without the scan-only parts
source flow/common.tcl
set_thread_count 1
read_libraries
if {$::env(PROOF_STAGE) eq "synth"} {
    read_verilog $synth_netlist
    link_design dbf
} elseif {[file exists $flow_dir/$::env(PROOF_STAGE).odb]} {
    # A stage of the base's flow, final/dbf_final included
    read_db $flow_dir/$::env(PROOF_STAGE).odb
} else {
    # A stage named by its path from the project, such as a late change's
    read_db $::env(PROOF_STAGE).odb
}
set block [ord::get_db_block]

# Scan outputs
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Lockup latches
# With scan_en held at 0 nothing reads them, but they have no partner in the reference and leave the proof
# without an answer, so each is bridged from its D net to its loads. A latch that drives anything but a scan
# data input or a scan output buffer stops the run.
set bridged 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lockup_master} {
        continue
    }
    set source [[$inst findITerm D] getNet]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "SCD" && ![string match "scan_out_*_buffer" [$load getName]]} {
            puts "ERROR: lockup latch [$inst getName] drives [$load getName]/$pin"
            exit 1
        }
        $iterm disconnect
        $iterm connect $source
    }
    odb::dbInst_destroy $inst
    incr bridged
}
puts "lockup latches bridged: $bridged"

# Planted fault for the proof's own test: the named flip-flop loads a 1 at every clock edge
if {[info exists ::env(PROOF_FAULT)] && $::env(PROOF_FAULT) ne ""} {
    set flop [$block findInst $::env(PROOF_FAULT)]
    set high ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
            set high $inst
            break
        }
    }
    if {$flop eq "NULL" || $high eq ""} {
        puts "ERROR: no flip-flop $::env(PROOF_FAULT) or no tie-high cell for the planted fault"
        exit 1
    }
    set data [$flop findITerm D]
    $data disconnect
    $data connect [[$high findITerm L_HI] getNet]
    puts "fault planted: [$flop getName] D tied to [$high getName]"
}

write_verilog $::env(PROOF_NETLIST)
