# Helpers of the late-change stage

# Cells of the database by name: master and place
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

# Added, removed, resized and moved cells between two snapshots
proc cell_changes {before after} {
    set changes [dict create added {} removed {} resized {} moved {}]
    dict for {name entry} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $before $name] master x y
        lassign $entry new_master new_x new_y
        if {$master ne $new_master} {
            dict lappend changes resized $name
        }
        if {$x != $new_x || $y != $new_y} {
            dict lappend changes moved $name
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "cell $name not found"
    }
    return $inst
}

proc distance {first second} {
    lassign [inst_center $first] x1 y1
    lassign [inst_center $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Clock leaves
proc clock_sinks {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    return $sinks
}

# Units whose flops a clock net serves, the instances named in $skip left out
proc leaf_units {net {skip {}}} {
    set units {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && $name ni $skip} {
            lappend units [lindex [split $name .] 0]
        }
    }
    return [lsort -unique $units]
}

proc is_clock_leaf {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
        return 0
    }
    return [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]
}

# A net that clocks gates sits above the gated branches, so a flop on it would be clocked early
proc drives_clock_gates {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# The gate or port behind a chain of clock buffers
proc clock_origin {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match "*dbBTerm*" $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [net_of $inst A]
    }
}

# Sinks of every clock net that reaches a flop
proc clock_sink_counts {} {
    set counts {}
    foreach net [[ord::get_db_block] getNets] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
                dict set counts [$net getName] [clock_sinks $net]
                break
            }
        }
    }
    return $counts
}

# A leaf may take a new flop if it serves the units named and stays within the limit, or if the change took off
# it at least as many flops as it gives it, as when a register is renamed. The units are those of the leaf's sinks
# other than the new flops ($new): the netlist step may hang a new flop on any leaf of its clock, such as an SRAM's
# leaf hundreds of microns from the flop, and the flop must not make that leaf one of its unit.
proc leaf_takes {net units limit start_sinks new {adding 0}} {
    if {![is_clock_leaf $net] || [drives_clock_gates $net]} {
        return 0
    }
    set sinks [expr {[clock_sinks $net] + $adding}]
    if {$sinks <= $limit} {
        foreach unit [leaf_units $net $new] {
            if {$unit in $units} {
                return 1
            }
        }
    }
    set name [$net getName]
    return [expr {[dict exists $start_sinks $name] && $sinks <= [dict get $start_sinks $name]}]
}

# A new flop stays on the leaf that the netlist step gave it if that leaf takes it, or else joins the nearest
# leaf of the same origin that does.
proc join_clock_leaf {flop units limit start_sinks new} {
    set net [net_of $flop CLK]
    if {[leaf_takes $net $units $limit $start_sinks $new]} {
        return $net
    }
    set origin [clock_origin $net]
    set best NULL
    set best_distance -1
    foreach name [dict keys $start_sinks] {
        set candidate [[ord::get_db_block] findNet $name]
        if {$candidate eq "NULL" || $candidate eq $net || ![leaf_takes $candidate $units $limit $start_sinks $new 1]} continue
        if {[clock_origin $candidate] ne $origin} continue
        set reach [distance $flop [[net_driver $candidate] getInst]]
        if {$best_distance < 0 || $reach < $best_distance} {
            set best $candidate
            set best_distance $reach
        }
    }
    if {$best eq "NULL"} {
        error "no clock leaf with room for [$flop getName]"
    }
    connect_pin $flop CLK $best
    return $best
}

# A new flop goes to the middle of its leaf's other sinks before it is legalized. Where the netlist step put it
# beside its logic, the leaf's wire to it crossed the block and its clock edge broke the clock slew limit.
proc move_to_leaf {flop net} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $flop || ![$iterm isInputSignal]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        return
    }
    $flop setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $flop setPlacementStatus PLACED
}

# Clock tree: every cell from the clock ports through buffers, inverters and gates, and the net on each sink
# pin, as {cells {name master ...} sinks {instance/pin net ...}}
proc clock_tree_record {ports} {
    set cells {}
    set sinks {}
    set nets [lmap port $ports { port_net $port }]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set through [expr {[regexp {^sg13g2_(buf|inv)_} $master] || ([$inst findITerm GCLK] ne "NULL" && $pin eq "CLK")}]
            if {!$through} {
                dict set sinks [$inst getName]/$pin [$net getName]
                continue
            }
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $master
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict create cells $cells sinks $sinks]
}

# Clock cells that are gone or resized, and sinks of the start that sit on another net
proc clock_tree_changes {start ports} {
    set now [clock_tree_record $ports]
    set changes {}
    dict for {name master} [dict get $start cells] {
        if {![dict exists $now cells $name] || [dict get $now cells $name] ne $master} {
            lappend changes "clock cell $name"
        }
    }
    dict for {sink net} [dict get $start sinks] {
        if {[[ord::get_db_block] findInst [lindex [split $sink /] 0]] eq "NULL"} continue
        if {![dict exists $now sinks $sink] || [dict get $now sinks $sink] ne $net} {
            lappend changes "clock sink $sink"
        }
    }
    return $changes
}

# Nets with two or more pins and no wire
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Scan chains
# A run of new flops, in nearest-neighbour order, goes between the two neighbours of one chain, on its own clock,
# where it adds the least wire, each end that meets a flop of another clock leaf counting as $::chain_leaf_penalty
# um more. It takes over the scan input of the flop after it, so that delay cells already on that stretch stay
# ahead of it.
proc chain_insert_run {flops chains} {
    set root [clock_root [lindex $flops 0]]
    set order [list [lindex $flops 0]]
    set left [lrange $flops 1 end]
    while {[llength $left]} {
        set last [lindex $order end]
        set best_index 0
        set best_distance -1
        for {set index 0} {$index < [llength $left]} {incr index} {
            set reach [distance $last [lindex $left $index]]
            if {$best_distance < 0 || $reach < $best_distance} {
                set best_index $index
                set best_distance $reach
            }
        }
        lappend order [lindex $left $best_index]
        set left [lreplace $left $best_index $best_index]
    }
    set block [ord::get_db_block]
    set best {}
    set best_cost -1
    foreach run [list $order [lreverse $order]] {
        set head [lindex $run 0]
        set tail [lindex $run end]
        for {set index 0} {$index < [llength $chains]} {incr index} {
            set chain [lindex $chains $index]
            for {set position 0} {$position < [llength $chain] - 1} {incr position} {
                lassign [lindex $chain $position] before before_master before_root
                lassign [lindex $chain [expr {$position + 1}]] after after_master after_root
                if {$before_root ne $root || $after_root ne $root} continue
                set first [$block findInst $before]
                set second [$block findInst $after]
                if {$first eq "NULL" || $second eq "NULL"} continue
                set cost [expr {[distance $first $head] + [distance $tail $second] - [distance $first $second]}]
                if {[net_of $first CLK] ne [net_of $head CLK]} {
                    set cost [expr {$cost + [microns $::chain_leaf_penalty]}]
                }
                if {[net_of $second CLK] ne [net_of $tail CLK]} {
                    set cost [expr {$cost + [microns $::chain_leaf_penalty]}]
                }
                if {$best_cost < 0 || $cost < $best_cost} {
                    set best [list $index $position $second $run]
                    set best_cost $cost
                }
            }
        }
    }
    if {$best eq {}} {
        error "no scan chain on the clock of [[lindex $flops 0] getName]"
    }
    lassign $best index position second run
    set shift [net_of $second SCD]
    foreach flop $run {
        connect_pin $flop SCD $shift
        set shift [output_net $flop]
    }
    connect_pin $second SCD $shift
    set entries [lmap flop $run { list [$flop getName] [[$flop getMaster] getName] $root }]
    set chain [linsert [lindex $chains $index] [expr {$position + 1}] {*}$entries]
    return [list [lreplace $chains $index $index $chain] $index [$second getName]]
}

proc chain_lengths_of {chains} {
    return [lmap chain $chains { llength [lsearch -all -not -index 1 $chain $::lockup_master] }]
}

# Every placed cell but the given ones is fixed, and later placed again
proc fix_all_but {names} {
    set free {}
    foreach name $names {
        dict set free $name 1
    }
    set fixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend fixed $inst
        }
    }
    return $fixed
}

proc unfix {fixed} {
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
}

# New logic cells drawn together before legalization
# update_netlist puts each new cell near the cells that it joins, which spread a change's logic along every wire
# between its far inputs, and repair then buffered the long nets between new cells, most of them driven by weak
# gates. Each round moves every new cell but the flops to the weighted mean place of the cells that it joins,
# where a new cell counts four times as much as one of the start, and the cell then goes to the new flop nearest
# to it, so the logic stays together and the long wires are the few from its inputs. Nets of more than eight
# loads (reset, scan enable) are left out.
proc draw_together {names rounds} {
    set block [ord::get_db_block]
    set cells {}
    set new {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        dict set new $inst 1
        if {![is_scan_flop $inst]} {
            lappend cells $inst
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set sum_x 0.0
            set sum_y 0.0
            set weight 0.0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                set pins [$net getITerms]
                if {[llength $pins] > 9} continue
                foreach other $pins {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    set share [expr {[dict exists $new $peer] ? 1.0 : 0.25}]
                    lassign [inst_center $peer] x y
                    set sum_x [expr {$sum_x + $share * $x}]
                    set sum_y [expr {$sum_y + $share * $y}]
                    set weight [expr {$weight + $share}]
                }
            }
            if {$weight > 0} {
                $inst setLocation [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]
            }
        }
    }

    # Legalization then packs the cells around the flops
    set flops [lmap inst [dict keys $new] { expr {[is_scan_flop $inst] ? $inst : [continue]} }]
    if {[llength $flops]} {
        foreach inst $cells {
            set best [lindex $flops 0]
            foreach flop $flops {
                if {[distance $inst $flop] < [distance $inst $best]} {
                    set best $flop
                }
            }
            $inst setLocation {*}[$best getLocation]
        }
    }
    return [llength $cells]
}

# Placement of the new cells alone
proc place_new_cells {names} {
    set fixed [fix_all_but $names]
    detailed_placement
    unfix $fixed
}

# Net of every cell pin, supplies aside
proc connection_snapshot {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set pins $name/[[$iterm getMTerm] getName] [$net getName]
            }
        }
    }
    return $pins
}

# Nets that a pin of a remaining cell left or joined since the snapshot
proc rewired_nets {before} {
    set block [ord::get_db_block]
    set names {}
    set now [connection_snapshot]
    dict for {pin net} $before {
        if {![dict exists $now $pin]} continue
        set current [dict get $now $pin]
        if {$current ne $net} {
            dict set names $net 1
            dict set names $current 1
        }
    }
    set nets {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets of the given cells, supplies aside
proc nets_of_cells {names} {
    set nets {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

# Spare fanout
# A new cell's input that update_netlist put on the root of a buffered net would push that net past the fanout
# limit, and repair would then buffer it again. The pin moves instead to the nearest net of the same buffer tree
# (the root and every net behind its non-inverting buffers, but not behind the cell itself, which would close a
# loop) that still has room. A tied pin moves to the nearest tie cell of the same kind with room, and a tie cell
# left unloaded is removed.
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc buffer_tree_nets {net except} {
    # back to the root through non-inverting buffers
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} break
        set net [net_of $inst A]
    }
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst eq $except} continue
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [net_of $inst X] ne "NULL"} {
                lappend nets [net_of $inst X]
            }
        }
    }
    return $nets
}

proc tie_nets {master} {
    if {[dict exists $::tie_net_cache $master]} {
        return [dict get $::tie_net_cache $master]
    }
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    dict set ::tie_net_cache $master $nets
    return $nets
}

proc net_distance {net inst} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} {
        return -1
    }
    return [distance [$driver getInst] $inst]
}

# Moves the inputs of the named cells to nets with room; returns {pins moved, tie cells removed}
proc use_spare_fanout {names limit} {
    set ::tie_net_cache [dict create]
    set block [ord::get_db_block]
    set moved 0
    set removed 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK GATE}} continue
            set net [$iterm getNet]
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            lassign [net_source $net] kind source
            set tie ""
            if {$kind eq "tie"} {
                set tie [[net_driver $net] getInst]
                set candidates [tie_nets $source]
            } elseif {[net_loads $net] > $limit} {
                set candidates [buffer_tree_nets $net $inst]
            } else {
                continue
            }
            set best NULL
            set best_distance -1
            foreach candidate $candidates {
                if {$candidate eq $net || [net_loads $candidate] >= $limit} continue
                set reach [net_distance $candidate $inst]
                if {$reach < 0} continue
                if {$best_distance < 0 || $reach < $best_distance} {
                    set best $candidate
                    set best_distance $reach
                }
            }
            if {$best eq "NULL"} continue
            $iterm disconnect
            $iterm connect $best
            incr moved
            if {$tie ne "" && [net_loads $net] == 0} {
                set cached [dict get $::tie_net_cache $source]
                dict set ::tie_net_cache $source [lsearch -all -inline -not -exact $cached $net]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    return [list $moved $removed]
}

# Names of nets, and the nets of names that still exist
proc net_names {nets} {
    return [lsort -unique [lmap net $nets { $net getName }]]
}

proc live_nets {names} {
    set block [ord::get_db_block]
    return [lmap name $names { set net [$block findNet $name]; expr {$net eq "NULL" ? [continue] : $net} }]
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Pins that the change bears on: those of the new cells and every pin on a touched net
proc change_pins {names nets} {
    set pins {}
    foreach name $names {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet $name]] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

# Worst setup and hold slack of the paths through the given pins, and the pins where they are
proc pin_slack {pins} {
    set setup 1e9
    set setup_pin ""
    set hold 1e9
    set hold_pin ""
    foreach pin $pins {
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {$max ne "" && $max < $setup} {
            set setup $max
            set setup_pin [get_full_name $pin]
        }
        if {$min ne "" && $min < $hold} {
            set hold $min
            set hold_pin [get_full_name $pin]
        }
    }
    return [list $setup $setup_pin $hold $hold_pin]
}

# Everything but the given cells and nets is left as it is while repair runs
proc hold_all_but {names nets} {
    set held {}
    set block [ord::get_db_block]
    set free {}
    foreach object [concat [lmap name $names { $block findInst $name }] $nets [nets_of_cells $names]] {
        dict set free $object 1
    }
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[$object isDoNotTouch] || [dict exists $free $object]} continue
        if {[string match "*dbNet*" $object] && [$object getSigType] in {POWER GROUND}} continue
        $object setDoNotTouch 1
        lappend held $object
    }
    return $held
}

proc release {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

# Markers in a report of the router's check
proc route_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*bbox = } [read $file]]
    close $file
    return $count
}

# Buffers and inverters of the start that carry a signal into the named cells, back to the gate, register or
# port buffer that drives them, so that repair may size them. Port buffers stay as they are.
proc feeding_buffers {names} {
    set block [ord::get_db_block]
    set new {}
    foreach name $names {
        dict set new $name 1
    }
    set found {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK GATE}} continue
            set net [$iterm getNet]
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            for {set depth 0} {$depth < 8} {incr depth} {
                set driver [net_driver $net]
                if {$driver eq "NULL" || [string match "*dbBTerm*" $driver]} break
                set cell [$driver getInst]
                if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} break
                set input [net_of $cell A]
                if {$input eq "NULL" || [llength [$input getBTerms]]} break
                if {![dict exists $new [$cell getName]]} {
                    dict set found [$cell getName] 1
                }
                set net $input
            }
        }
    }
    return [dict keys $found]
}
