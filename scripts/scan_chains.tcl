# Scan chains of a layout netlist, traced from each scan_out back to its scan_in

source flow/settings.tcl

# Netlist in, simulator arguments and flop order out
foreach name {SCAN_NETLIST SCAN_ARGS SCAN_LIST} {
    if {![info exists ::env($name)]} {
        puts "scan-chains FAIL: $name not set"
        exit 1
    }
}
if {![file readable $::env(SCAN_NETLIST)]} {
    puts "scan-chains FAIL: cannot read $::env(SCAN_NETLIST)"
    exit 1
}

foreach file $lef_files {
    read_lef $file
}
read_verilog $::env(SCAN_NETLIST)
link_design dbf
set block [ord::get_db_block]

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# The driver of a net: {port NAME}, {pin INSTANCE PIN} or {none}
proc driver_of {net} {
    if {$net eq "NULL"} {
        return none
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return none
}

# Scan flops: every cell with a scan data pin. Full scan is the specification's target, so a flop without
# one is a fault too.
set scan_flops {}
set plain_flops {}
set cell_count [llength [$block getInsts]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] -1
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        lappend plain_flops [$inst getName]
    }
}

# Back from scan_out to scan_in
# Buffers and delay cells pass the shift data, inverters flip it, flops and the lockup latch hold it for a
# cycle or half a cycle. Anything else breaks the chain.
set faults {}
set lengths {}
set inversions {}
set latches {}
set orders {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL"} {
        lappend faults "no port scan_out\[$index\]"
        continue
    }
    set net [$out_port getNet]
    set order {}
    set inverted 0
    set latch_count 0
    set broken ""
    set steps 0
    while 1 {
        if {[incr steps] > $cell_count} {
            set broken "it runs in a loop"
            break
        }
        set driver [driver_of $net]
        if {[lindex $driver 0] eq "none"} {
            set broken "net [expr {$net eq "NULL" ? "(none)" : [$net getName]}] has no driver"
            break
        }
        if {[lindex $driver 0] eq "port"} {
            set port [lindex $driver 1]
            if {$port ne "scan_in\[$index\]"} {
                set broken "it starts at port $port"
            }
            break
        }
        lassign $driver kind inst pin
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [net_of $inst A]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set inverted [expr {!$inverted}]
            set net [net_of $inst A]
        } elseif {[dict exists $scan_flops $name] && $pin in {Q Q_N}} {
            if {[dict get $scan_flops $name] >= 0} {
                set broken "$name is already on chain [dict get $scan_flops $name]"
                break
            }
            dict set scan_flops $name $index
            lappend order $name
            if {$pin eq "Q_N"} {
                set inverted [expr {!$inverted}]
            }
            set net [net_of $inst SCD]
        } elseif {$master eq $lockup_master && $pin eq "Q"} {
            incr latch_count
            lappend order "$name (latch)"
            set net [net_of $inst D]
        } else {
            set broken "it reaches $name ($master) at pin $pin"
            break
        }
    }
    if {$broken ne ""} {
        lappend faults "chain $index is broken: $broken"
    }
    set order [lreverse $order]
    lappend orders $order
    lappend lengths [llength [lsearch -all -inline -not $order "* (latch)"]]
    lappend inversions $inverted
    lappend latches $latch_count
}

# Every scan flop on a chain
set missing [lsort [dict keys [dict filter $scan_flops value -1]]]
if {[llength $missing]} {
    lappend faults "[llength $missing] scan flops on no chain, first [lindex $missing 0]"
}
if {[llength $plain_flops]} {
    lappend faults "[llength $plain_flops] flops without scan, first [lindex [lsort $plain_flops] 0]"
}

# Balance
# Eight chains of full scan are the specification's target. Their lengths may differ by the share that the
# flow's scan settings allow (scan_balance), taken of the longest chain.
set spread 1.0
if {[llength $lengths] == $scan_chain_count && [tcl::mathfunc::max {*}$lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
}
if {$spread > $scan_balance} {
    lappend faults [format "lengths differ by %.2f%%, limit %.2f%%" [expr {100 * $spread}] [expr {100 * $scan_balance}]]
}

# Simulator arguments and flop order
set arguments [open $::env(SCAN_ARGS) w]
set listing [open $::env(SCAN_LIST) w]
puts $arguments "// Generated by scripts/scan_chains.tcl from $::env(SCAN_NETLIST)"
puts $listing "# Generated by scripts/scan_chains.tcl from $::env(SCAN_NETLIST): chain, position, cell"
for {set index 0} {$index < [llength $lengths]} {incr index} {
    puts $arguments "+scan_length$index=[lindex $lengths $index] +scan_invert$index=[lindex $inversions $index]"
    set position 0
    foreach name [lindex $orders $index] {
        puts $listing "$index $position $name"
        if {![string match "* (latch)" $name]} {
            incr position
        }
    }
}
close $arguments
close $listing

set total [dict size $scan_flops]
set summary [format "%d chains of %s flops (%d scan flops), %s lockup latches, spread %.2f%% (limit %.2f%%)" \
    [llength $lengths] [join $lengths " "] $total [join $latches " "] [expr {100 * $spread}] [expr {100 * $scan_balance}]]
if {[llength $faults]} {
    foreach fault $faults {
        puts "scan-chains: $fault"
    }
    puts "scan-chains FAIL: $summary"
    exit 1
}
puts "scan-chains PASS: $summary"
