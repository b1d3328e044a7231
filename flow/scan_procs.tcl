# Scan swap and stitch on the database

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    return [$bterm getNet]
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] getName] in [dict values $::scan_swap]}]
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop $inst]} {
            lappend found $inst
        }
    }
    return $found
}

# The driver of a net: an instance terminal, a port, or NULL
proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Buffers, inverters and clock gates are passed on the way back to a source
proc single_input {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
        return A
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return CLK
    }
    return ""
}

# The source behind a net: {port NAME}, {tie CELL}, {flop INSTANCE} or {logic INSTANCE}
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        if {[string match "*dbBTerm*" $driver]} {
            return [list port [$driver getName]]
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match "sg13g2_tie*" $name]} {
            return [list tie $name]
        }
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            return [list flop $inst]
        }
        set input [single_input $inst]
        if {$input eq ""} {
            return [list logic $inst]
        }
        set net [net_of $inst $input]
    }
    return [list none ""]
}

# The clock port that a flop's clock pin comes from
proc clock_root {inst} {
    lassign [net_source [net_of $inst CLK]] kind source
    if {$kind eq "port"} {
        return $source
    }
    return ""
}

# A synchronizer's first stage takes a tie, a reset port or another clock's flop at its D input
proc first_stage {inst} {
    lassign [net_source [net_of $inst D]] kind source
    switch $kind {
        tie  { return 1 }
        port { return [expr {$source in $::reset_ports}] }
        flop { return [expr {[clock_root $source] ne [clock_root $inst]}] }
    }
    return 0
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set base $name
    set index 0
    while {[$block findNet $name] ne "NULL"} {
        set name ${base}_[incr index]
    }
    return [odb::dbNet_create $block $name]
}

proc new_inst {master_name name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set base $name
    set index 0
    while {[$block findInst $name] ne "NULL"} {
        set name ${base}_[incr index]
    }
    return [odb::dbInst_create $block $master $name]
}

# The net on a flop's Q, made if the flop drives nothing
proc output_net {inst} {
    set net [net_of $inst Q]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_scan"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

# Each flop becomes its scan twin under the same name. Until the chains are stitched, each shifts into itself.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $::scan_swap $name]} continue
        set twin [$db findMaster [dict get $::scan_swap $name]]
        set instance_name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $instance_name]
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $scan_enable
        [$scan findITerm SCD] connect [output_net $scan]
        incr count
    }
    return $count
}

# Inferred clock gates come with their test enable tied low. Every gate's test enable goes to scan_en.
proc connect_gate_test_enables {} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set moved 0
    set kept 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SCE]
        if {$iterm eq "NULL" || [$inst findITerm GCLK] eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq $scan_enable} {
            incr kept
            continue
        }
        lassign [net_source $net] kind source
        if {$kind ni {tie none}} {
            error "clock gate [$inst getName] has its test enable on [$net getName], neither a tie nor scan_en"
        }
        $iterm disconnect
        $iterm connect $scan_enable
        remove_if_unloaded $net
        incr moved
    }
    return [list $kept $moved]
}

proc remove_if_unloaded {net} {
    if {$net eq "NULL"} {
        return
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Chain lengths as even as the flop count allows
proc chain_lengths {total count} {
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend lengths [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    }
    return $lengths
}

# Up the west half of a strip and down its east half, so that a chain starts and ends at the south edge
proc serpentine {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[inst_center $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# Nearest neighbour from a start point
proc nearest_order {flops start} {
    set order {}
    lassign $start x y
    set left [lmap inst $flops { list $inst {*}[inst_center $inst] }]
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# A chain must not end on a synchronizer's first stage: such a flop trades places with the one before it
proc move_first_stage_off_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0 && [first_stage [lindex $chain $index]]} {incr index -1} {}
    if {$index == $last} {
        return $chain
    }
    set flop [lindex $chain $index]
    return [linsert [lreplace $chain $index $index] end $flop]
}

# Chains by location: vertical strips west to east, the tail clock's flops at the end of the strip nearest them
proc plan_scan_chains {} {
    set main {}
    set tail {}
    set other {}
    foreach inst [scan_flops] {
        set root [clock_root $inst]
        if {$root eq $::scan_clock} {
            lappend main $inst
        } elseif {$root eq $::scan_tail_clock} {
            lappend tail $inst
        } else {
            lappend other [$inst getName]
        }
    }
    if {[llength $other]} {
        error "scan flops on no known clock: [lrange $other 0 9]"
    }
    set count $::scan_chain_count
    set lengths [chain_lengths [expr {[llength $main] + [llength $tail]}] $count]

    # Strip of the tail, by the tail flops' mean x among the main flops
    set by_x [lsort -integer -index 1 [lmap inst $main { list $inst {*}[inst_center $inst] }]]
    set tail_x 0
    foreach inst $tail {
        set tail_x [expr {$tail_x + [lindex [inst_center $inst] 0]}]
    }
    set tail_x [expr {[llength $tail] ? $tail_x / [llength $tail] : 0}]
    set rank 0
    foreach entry $by_x {
        if {[lindex $entry 1] >= $tail_x} break
        incr rank
    }
    set tail_chain [expr {min($count - 1, $rank * $count / max(1, [llength $main]))}]
    lset lengths $tail_chain [expr {[lindex $lengths $tail_chain] - [llength $tail]}]

    set chains {}
    set start 0
    foreach length $lengths {
        set strip [lmap entry [lrange $by_x $start [expr {$start + $length - 1}]] { lindex $entry 0 }]
        lappend chains [serpentine $strip]
        incr start $length
    }
    set tail_order [nearest_order $tail [inst_center [lindex [lindex $chains $tail_chain] end]]]
    return [list $chains $tail_chain $tail_order]
}

proc port_buffer {name location} {
    set buffer [new_inst $::scan_buffer ${name}_buffer]
    lassign $location x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Lockup latch after a flop, open while that flop's clock is low; returns the latch's output net
proc lockup_latch {name last shift} {
    set latch [new_inst $::lockup_master $name]
    $latch setLocation {*}[inst_center $last]
    $latch setPlacementStatus PLACED
    connect_pin $latch D $shift
    connect_pin $latch GATE_N [net_of $last CLK]
    set high [new_inst sg13g2_tiehi ${name}_tie]
    $high setLocation {*}[inst_center $last]
    $high setPlacementStatus PLACED
    set high_net [new_net ${name}_reset]
    connect_pin $high L_HI $high_net
    connect_pin $latch RESET_B $high_net
    set output [new_net ${name}_q]
    connect_pin $latch Q $output
    return $output
}

# Wiring of one chain: scan_in, the flops through their SCD pins, an optional lockup latch and tail, scan_out
proc stitch_chain {index flops tail_flops} {
    set block [ord::get_db_block]
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]

    # Input buffer at the pin
    set buffer [port_buffer scan_in_$index [inst_center [lindex $flops 0]]]
    connect_pin $buffer A [$in_port getNet]
    set shift [new_net scan_in_${index}_buffered]
    connect_pin $buffer X $shift

    foreach inst $flops {
        connect_pin $inst SCD $shift
        set shift [output_net $inst]
    }

    # Lockup latches, open while the clock of the flop before them is low
    # The tail's clock arrives about 2 ns ahead of the core clock's mean, from which the shift budgets count, so
    # a second latch after the tail moves scan_out's change to the tail's falling edge (signoff-1: its hold
    # missed by 1.8 ns, and delay cells for it broke the functional budget of the same path).
    if {[llength $tail_flops]} {
        set shift [lockup_latch scan_lockup_$index [lindex $flops end] $shift]
        foreach inst $tail_flops {
            connect_pin $inst SCD $shift
            set shift [output_net $inst]
        }
        set shift [lockup_latch scan_lockup_${index}_out [lindex $tail_flops end] $shift]
    }

    # Output buffer to the pin, in place of the tie that the RTL drives it with
    set tied [$out_port getNet]
    $out_port disconnect
    remove_if_unloaded $tied
    set buffer [port_buffer scan_out_$index [inst_center [lindex [concat $flops $tail_flops] end]]]
    connect_pin $buffer A $shift
    set out_net [new_net scan_out_${index}_pin]
    connect_pin $buffer X $out_net
    $out_port connect $out_net
    return [expr {[llength $flops] + [llength $tail_flops]}]
}

proc stitch_scan_chains {} {
    lassign [plan_scan_chains] chains tail_chain tail_order
    set lengths {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set tail [expr {$index == $tail_chain ? $tail_order : {}}]
        if {[llength $tail]} {
            set tail [move_first_stage_off_end $tail]
        } else {
            set chain [move_first_stage_off_end $chain]
        }
        lappend lengths [stitch_chain $index $chain $tail]
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts [format "scan: %d chains of %s flops, %d tail flops on chain %d, spread %.2f%%" \
        [llength $lengths] [join $lengths " "] [llength $tail_order] $tail_chain \
        [expr {100.0 * ($longest - $shortest) / $longest}]]
    if {$longest - $shortest > $::scan_balance * $longest} {
        error "scan chains differ by more than [expr {100 * $::scan_balance}]%"
    }
}
