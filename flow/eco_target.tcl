# Netlist of a late change with the start's scan structure

source flow/common.tcl
source flow/scan_procs.tcl
set_thread_count $::env(ECO_THREADS)
read_libraries
read_verilog $::env(ECO_SYNTH)
link_design dbf
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CHAINS)

# Scan swap as in the flow
set swapped [swap_scan_flops]
lassign [connect_gate_test_enables] kept moved
puts "change netlist: $swapped flops swapped, clock gates with scan_en $kept from the netlist and $moved from a tie"

# The start's cells for its flops and latches
proc start_element {name master} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$master eq $::lockup_master} {
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        }
        return $inst
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    return $inst
}

proc scan_buffer_inst {name} {
    return [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::scan_buffer] $name]
}

# Chains in the start's order
# The netlist step keeps what matches and replaces what differs, so the synthesis gets the start's chains, scan
# cells and port buffers by name, and only the changed logic differs. A flop that the change removed drops
# out; a new flop keeps its own output on its scan input until the layout step puts it on a chain.
set dropped {}
set previous NULL
for {set index 0} {$index < [llength $eco_chains]} {incr index} {
    set in_buffer [scan_buffer_inst scan_in_${index}_buffer]
    connect_pin $in_buffer A [port_net "scan_in\[$index\]"]
    set shift [new_net scan_in_${index}_buffered]
    connect_pin $in_buffer X $shift

    foreach element [lindex $eco_chains $index] {
        lassign $element name master
        set inst [start_element $name $master]
        if {$inst eq "NULL"} {
            lappend dropped $name
            continue
        }
        if {$master eq $lockup_master} {
            connect_pin $inst D $shift
            connect_pin $inst GATE_N [net_of $previous CLK]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] [dict get $eco_latch_ties $name]]
            set high [new_net ${name}_reset]
            connect_pin $tie L_HI $high
            connect_pin $inst RESET_B $high
            set shift [new_net ${name}_q]
            connect_pin $inst Q $shift
        } else {
            connect_pin $inst SCD $shift
            set shift [output_net $inst]
        }
        set previous $inst
    }

    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    remove_if_unloaded $tied
    set out_buffer [scan_buffer_inst scan_out_${index}_buffer]
    connect_pin $out_buffer A $shift
    set out_net [new_net scan_out_${index}_pin]
    connect_pin $out_buffer X $out_net
    $out_port connect $out_net
}

set new_flops {}
foreach inst [scan_flops] {
    if {[net_of $inst SCD] eq [net_of $inst Q]} {
        lappend new_flops [$inst getName]
    }
}
puts "change netlist: flops dropped from the chains: [llength $dropped] $dropped"
puts "change netlist: new flops for the layout step to chain: [llength $new_flops] $new_flops"

write_verilog $::env(ECO_TARGET)
