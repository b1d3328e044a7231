# Floorplan and scan targets on a placed or routed design
# Reads the DEF named by CHECK_DEF (default: the detailed placement) and the flow's settings. Prints one line per
# check and exits 1 if any fails.

source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$flow_dir/6_detail_place.def"}]

foreach file $lef_files {
    read_lef $file
}
read_def $def_file

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {name passed text} {
    puts [format "%-12s %-4s %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / $::units}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Distance of a macro's signal pins from each of its edges
proc pin_side_distances {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    return [list left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
}

proc pin_side {inst} {
    return [lindex [lsort -real -index 1 [lmap {edge distance} [pin_side_distances $inst] { list $edge $distance }]] 0 0]
}

# Cells
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match "sg13g2_fill*" [$master getName]] && ![string match "sg13g2_decap*" [$master getName]]} {
        lappend cells $inst
    }
}

# Macros by role
proc find_macro {pattern index} {
    set inst [[ord::get_db_block] findInst [format $pattern $index]]
    if {$inst eq "NULL"} {
        error "macro [format $pattern $index] not found"
    }
    return $inst
}
set tier {}
foreach pair $line_buffer_pairs {
    lappend tier [list [find_macro $line_buffer_pattern [lindex $pair 0]] [find_macro $line_buffer_pattern [lindex $pair 1]]]
}
set banks [lmap index $pair_buffer_banks { find_macro $pair_buffer_pattern $index }]
lassign $banks lower_west lower_east upper_west upper_east

# Regions: channels, tier, pair buffer block and the band
set channels {}
foreach pair $tier {
    lassign $pair west east
    lappend channels [list [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]
}
set pair_channel [list [[$lower_west getBBox] xMin] [[$lower_west getBBox] yMax] [[$upper_east getBBox] xMax] [[$upper_west getBBox] yMin]]
set lower_corridor [list [[$lower_west getBBox] xMax] [$core yMin] [[$lower_east getBBox] xMin] [[$lower_west getBBox] yMax]]
set upper_corridor [list [[$upper_west getBBox] xMax] [[$upper_west getBBox] yMin] [[$upper_east getBBox] xMin] [[$upper_west getBBox] yMax]]
set tier_bottom [tcl::mathfunc::min {*}[lmap pair $tier { [[lindex $pair 0] getBBox] yMin }]]
set tier_box [list [$core xMin] $tier_bottom [$core xMax] [$core yMax]]
set pair_box [list [[$lower_west getBBox] xMin] [$core yMin] [[$upper_east getBBox] xMax] [[$upper_west getBBox] yMax]]

# Cell outlines, read once
set cell_boxes [lmap inst $cells { box_list [$inst getBBox] }]

# Area of cells and of free core in a region, by overlap
proc region_use {region} {
    lassign $region left bottom right top
    set used 0.0
    foreach box $::cell_boxes {
        lassign $box x1 y1 x2 y2
        if {$x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} continue
        set used [expr {$used + double(min($x2, $right) - max($x1, $left)) * (min($y2, $top) - max($y1, $bottom))}]
    }
    set free [overlap $region [box_list $::core]]
    foreach inst $::macros {
        set free [expr {$free - [overlap [box_list [$inst getBBox]] $region]}]
    }
    return [list $used $free]
}

# Utilization: standard cells over the core outside the macros
set cell_area 0.0
foreach box $cell_boxes {
    lassign $box x1 y1 x2 y2
    set cell_area [expr {$cell_area + double($x2 - $x1) * ($y2 - $y1)}]
}
set macro_area 0.0
foreach inst $macros {
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    set macro_area [expr {$macro_area + double($x2 - $x1) * ($y2 - $y1)}]
}
set free_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of the core outside macros (target %.0f%% +- %.0f), cells %.0f um2, free %.0f um2" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] \
        [expr {$cell_area / $units / $units}] [expr {$free_area / $units / $units}]]

# Band and channels, reported
set band_used 0.0
set band_free 0.0
lassign [region_use [box_list $core]] all_used all_free
foreach region [list $tier_box $pair_box] {
    lassign [region_use $region] used free
    set all_used [expr {$all_used - $used}]
    set all_free [expr {$all_free - $free}]
}
set channel_text {}
foreach channel $channels {
    lassign [region_use $channel] used free
    lappend channel_text [format "%.0f%%" [expr {100 * $used / $free}]]
}
lassign [region_use $pair_channel] used free
puts [format "%-12s %-4s band %.1f%%, line-buffer channels %s, pair-buffer channel %.1f%%" density info \
    [expr {100 * $all_used / $all_free}] [join $channel_text " "] [expr {100 * $used / $free}]]

# Keep-outs: no cell on a macro, within the back halo, or in the clock corridor beside the macros
set halo [expr {$halo_back * $units}]
set zones {}
foreach inst $macros {
    set box [box_list [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    set pins [pin_side $inst]
    set reach [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    set parts [list $box]
    foreach edge {left right bottom top} {
        if {$edge eq $pins} continue
        switch $edge {
            left   { lappend parts [list [expr {$x1 - $halo}] $y1 $x1 $y2] }
            right  { lappend parts [list $x2 $y1 [expr {$x2 + $halo}] $y2] }
            bottom { lappend parts [list $x1 [expr {$y1 - $halo}] $x2 $y1] }
            top    { lappend parts [list $x1 $y2 $x2 [expr {$y2 + $halo}]] }
        }
    }
    lappend zones [list [$inst getName] $reach $parts]
}
foreach part [list $lower_corridor $upper_corridor] {
    lappend zones [list "the clock corridor" $part [list $part]]
}
set intruders {}
foreach inst_cell $cells cell_box $cell_boxes {
    lassign $cell_box x1 y1 x2 y2
    foreach zone $zones {
        lassign $zone owner reach parts
        lassign $reach left bottom right top
        if {$x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} continue
        foreach part $parts {
            if {[overlap $cell_box $part] > 0} {
                lappend intruders "[$inst_cell getName] by $owner"
                break
            }
        }
    }
}
result keep-outs [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lrange $intruders 0 2]" : "no cell within [format %.0f $halo_back] um of a macro back or in the corridor"}]

# Pin sides
proc port_side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set misplaced {}
set sides [dict create west $west_pins east $east_pins south [concat $south_pins [list $clock_pin]]]
set port_count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    regsub {\[[0-9]+\]$} [$bterm getName] {} base
    set expected ""
    dict for {side names} $sides {
        if {$base in $names} {
            set expected $side
        }
    }
    incr port_count
    set actual [port_side $bterm]
    if {$actual ne $expected} {
        lappend misplaced "[$bterm getName] on the $actual side, not [expr {$expected eq "" ? "any planned side" : $expected}]"
    }
}
result pin-sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] pins off their side: [lrange $misplaced 0 4]" : "$port_count pins: ingress and credits west, egress east, the rest south"}]

# Macro orientation and places
set wrong {}
set previous ""
foreach pair $tier {
    lassign $pair west east
    if {[$west getOrient] ne "R90" || [pin_side $west] ne "right"} {
        lappend wrong "[$west getName] is [$west getOrient] with pins [pin_side $west], not R90 facing east"
    }
    if {[$east getOrient] ne "MXR90" || [pin_side $east] ne "left"} {
        lappend wrong "[$east getName] is [$east getOrient] with pins [pin_side $east], not MXR90 facing west"
    }
    if {[[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
        lappend wrong "[$west getName] is not west of [$east getName]"
    }
    if {$previous ne "" && [[$previous getBBox] xMax] >= [[$west getBBox] xMin]} {
        lappend wrong "pair of [$west getName] is out of the west-to-east order"
    }
    if {[$core yMax] - [[$west getBBox] yMax] > 4 * $units || [$core yMax] - [[$east getBBox] yMax] > 4 * $units} {
        lappend wrong "pair of [$west getName] is not on the north edge"
    }
    set previous $east
}
foreach inst [list $lower_west $lower_east] {
    if {[$inst getOrient] ne "MX" || [pin_side $inst] ne "top"} {
        lappend wrong "[$inst getName] is [$inst getOrient] with pins [pin_side $inst], not MX facing north"
    }
    if {[[$inst getBBox] yMin] != [$core yMin]} {
        lappend wrong "[$inst getName] is not on the south edge"
    }
}
foreach inst [list $upper_west $upper_east] {
    if {[$inst getOrient] ne "R0" || [pin_side $inst] ne "bottom"} {
        lappend wrong "[$inst getName] is [$inst getOrient] with pins [pin_side $inst], not R0 facing south"
    }
}
if {[[$lower_west getBBox] xMax] > [[$lower_east getBBox] xMin] - $clock_corridor * $units + 1} {
    lappend wrong "the clock corridor between the pair buffer's columns is narrower than $clock_corridor um"
}
if {[[$lower_west getBBox] xMin] - [$core xMin] >= [$core xMax] - [[$upper_east getBBox] xMax]} {
    lappend wrong "the pair buffer does not sit in the south-west"
}
result macros [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "[llength $macros] macros: six facing pairs R90/MXR90 on the north edge, pair buffer MX/R0 in the south-west"}]

# Nets and their drivers
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc through_pin {inst} {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        return A
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return CLK
    }
    return ""
}

# The source behind a net through buffers, inverters and clock gates: {port NAME}, {tie ""}, {cell INSTANCE} or {none ""}
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match "sg13g2_tie*" [[$driver getMaster] getName]]} {
            return [list tie ""]
        }
        set pin [through_pin $driver]
        if {$pin eq ""} {
            return [list cell $driver]
        }
        set net [net_of $driver $pin]
    }
    return [list none ""]
}

# Clock nets are large, so their ports are kept once found
proc clock_port {inst} {
    set net [net_of $inst CLK]
    if {![dict exists $::clock_ports $net]} {
        lassign [source_of $net] kind name
        dict set ::clock_ports $net [expr {$kind eq "port" ? $name : ""}]
    }
    return [dict get $::clock_ports $net]
}
set clock_ports {}

proc first_stage {inst} {
    lassign [source_of [net_of $inst D]] kind source
    switch $kind {
        tie  { return 1 }
        port { return [expr {$source in $::reset_ports}] }
        cell { return [expr {[$source findITerm CLK] ne "NULL" && [clock_port $source] ne [clock_port $inst]}] }
    }
    return 0
}

# Scan pins and ports that a net reaches through buffers and inverters, each with the number of inversions
# on the way (repair may put an inverter pair on a flop's output)
proc scan_targets {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "D" && $master eq $::lockup_master} {
                lappend found [list latch $inst $inversions]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend queue [list [net_of $inst X] $inversions]
            } elseif {[regexp {^sg13g2_inv} $master]} {
                lappend queue [list [net_of $inst Y] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# Scan chains
set scan_flops {}
foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set chain_faults {}
set lengths {}
set tails {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {$in_port eq "NULL"} {
        lappend chain_faults "no port scan_in\[$index\]"
        continue
    }
    set net [$in_port getNet]
    set flops 0
    set domain ""
    set latched 0
    set last ""
    set tail 0
    while 1 {
        set targets [scan_targets $net]
        set steps [lsearch -all -inline -not -index 0 $targets port]
        set ports [lsearch -all -inline -index 0 $targets port]
        if {[llength $steps] > 1} {
            lappend chain_faults "chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        if {![llength $steps]} {
            set out [lsearch -inline -exact -index 1 $ports "scan_out\[$index\]"]
            if {$out ne "" && [lindex $out 2] % 2} {
                lappend chain_faults "chain $index inverts on its way to scan_out\[$index\]"
            } elseif {$out eq ""} {
                lappend chain_faults "chain $index stops after [expr {$last eq "" ? "scan_in" : [$last getName]}] short of scan_out\[$index\]"
            }
            break
        }
        lassign [lindex $steps 0] kind inst inversions
        if {$inversions % 2} {
            lappend chain_faults "chain $index inverts on its way to [$inst getName]"
            break
        }
        if {$kind eq "latch"} {
            set latched 1
        } else {
            set name [$inst getName]
            if {![dict exists $scan_flops $name]} {
                lappend chain_faults "chain $index passes $name, which is no scan flop"
                break
            }
            if {[dict get $scan_flops $name]} {
                lappend chain_faults "chain $index meets $name a second time"
                break
            }
            dict set scan_flops $name 1
            set clock [clock_port $inst]
            if {$domain ne "" && $clock ne $domain} {
                if {!$latched} {
                    lappend chain_faults "chain $index goes from $domain to $clock at $name without a lockup latch"
                }
                if {$clock ne $scan_tail_clock} {
                    lappend chain_faults "chain $index turns to $clock at $name, not to the tail clock $scan_tail_clock"
                }
                set tail 1
            }
            set domain $clock
            set latched 0
            set last $inst
            incr flops
        }
        set net [net_of $inst Q]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $index stops at [$inst getName], whose output is open"
            break
        }
    }
    if {$last ne "" && [first_stage $last]} {
        lappend chain_faults "chain $index ends on [$last getName], a synchronizer's first stage"
    }
    lappend lengths $flops
    if {$tail} {
        lappend tails $index
    }
}
set unstitched [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unstitched} {
    lappend chain_faults "$unstitched scan flops on no chain"
}
if {[llength $tails] > 1} {
    lappend chain_faults "tail flops on chains $tails, not on one"
}
set spread 0.0
if {[llength $lengths] == $scan_chain_count && [tcl::mathfunc::max {*}$lengths] > 0} {
    set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
    if {$spread > $scan_balance} {
        lappend chain_faults [format "chains differ by %.1f%%" [expr {100 * $spread}]]
    }
}
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > 8} {
    lappend chain_faults "scan_en drives $enable_loads pins without a buffer tree"
}
result scan-chains [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : [format "%d chains of %s flops (spread %.2f%%), tail clock on chain %s behind a lockup latch, scan_en buffered" \
        [llength $lengths] [join $lengths " "] [expr {100 * $spread}] [join $tails ","]]}]

# Routing layers: signal wires and pins from Metal1 to the top signal layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
                lappend above "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
set wire_layers {}
set channel [open $def_file r]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
            dict incr wire_layers $layer
        }
    }
}
close $channel
dict for {layer count} $wire_layers {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $top_level || $level < 1} {
        lappend above "$count signal wires on $layer"
    }
}
set range_top [lindex [split $signal_layers -] 1]
if {[[$tech findLayer $range_top] getRoutingLevel] > $top_level} {
    lappend above "the router's range $signal_layers reaches above $top_signal_layer"
}
result layers [expr {![llength $above]}] \
    [expr {[llength $above] ? [join [lrange $above 0 4] "; "] : "signal pins and [expr {[dict size $wire_layers] ? "wires on [lsort [dict keys $wire_layers]]" : "the router's range $signal_layers (no wires yet)"}] within Metal1 to $top_signal_layer"}]

# Clock leaves of the units that later changes may extend
proc clock_sinks {net} {
    if {[dict exists $::sink_counts $net]} {
        return [dict get $::sink_counts $net]
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK GATE_N} && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
            incr count
        }
    }
    dict set ::sink_counts $net $count
    return $count
}
set sink_counts {}
set tree_built 0
foreach inst $cells {
    set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
    if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] && [net_of $inst $output] ne "NULL" && [clock_sinks [net_of $inst $output]] > 0} {
        set tree_built 1
        break
    }
}
# A late change may fill a leaf up to the cells' fanout limit of 8 (CHECK_LEAF_LIMIT on its final layout).
if {[info exists ::env(CHECK_LEAF_LIMIT)]} {
    set spare_leaf_limit $::env(CHECK_LEAF_LIMIT)
}
set leaf_text {}
set leaf_over {}
foreach unit $spare_leaf_units {
    set largest 0
    foreach inst $cells {
        if {![string match "$unit.*" [$inst getName]] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
        set largest [expr {max($largest, [clock_sinks [net_of $inst CLK]])}]
    }
    lappend leaf_text "$unit $largest"
    if {$largest > $spare_leaf_limit} {
        lappend leaf_over $unit
    }
}
if {$tree_built} {
    result clock-leaves [expr {![llength $leaf_over]}] "largest leaf by unit: [join $leaf_text {, }] (limit $spare_leaf_limit)"
} else {
    puts [format "%-12s %-4s %s" clock-leaves "open" "not yet judged: no clock tree (largest clock net by unit: [join $leaf_text {, }])"]
}

puts "check_floorplan: $failures failed, on $def_file"
exit [expr {$failures ? 1 : 0}]
