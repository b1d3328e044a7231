# Queries and placement procedures of the floorplan

proc master_area {master} {
    return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

proc site_size {name} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $name]
        if {$site ne "NULL"} {
            return [list [to_microns [$site getWidth]] [to_microns [$site getHeight]]]
        }
    }
    error "site $name not found"
}

# Usable tracks per micron across the given layers, after the channels' planning adjustments
proc track_capacity {layers axis} {
    set tech [[ord::get_db] getTech]
    set capacity 0.0
    foreach name $layers {
        set layer [$tech findLayer $name]
        set pitch [to_microns [expr {$axis eq "x" ? [$layer getPitchX] : [$layer getPitchY]}]]
        set adjustment [dict get $::channel_adjustment $name]
        set capacity [expr {$capacity + (1.0 - $adjustment) / $pitch}]
    }
    return $capacity
}

# A macro is found by its instance name and must be of the expected master
proc place_macro_by_name {name master_name x y orientation} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name not found"
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        error "macro $name is a [[$inst getMaster] getName], not a $master_name"
    }
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    $inst setOrient $orientation
    set target_x [expr {round([microns $x] / $grid) * $grid}]
    set target_y [expr {round([microns $y] / $grid) * $grid}]
    $inst setLocation $target_x $target_y
    # A mirrored orientation can move the outline off the origin, so the outline's corner is put on the target.
    set box [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $target_x - [$box xMin]}] [expr {$origin_y + $target_y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f .. %.3f %.3f" $name $orientation \
        [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# Shift, from 0 to one track pitch, that brings an edge to the given offset from the tracks
proc track_clearance_shift {edge offset} {
    set pitch $::track_pitch
    set now [expr {fmod($edge, $pitch)}]
    return [expr {round(fmod($offset - $now + 2 * $pitch, $pitch) * 1000) / 1000.0}]
}

# Channels between macros take cells up to a density limit, so that their mouths keep tracks free
proc add_channel_blockage {x1 y1 x2 y2} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $::channel_max_density
}

# The edge of a macro on which its signal pins lie: left, right, bottom or top
proc pin_edge {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr count
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distances [dict create \
        left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
        bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Hard keep-outs along every macro edge but the pin edge, where it faces the core and no corridor
proc add_back_halos {corridors} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set halo [microns $::halo_back]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pins [pin_edge $inst]
        foreach edge {left right bottom top} {
            if {$edge eq $pins} continue
            switch $edge {
                left   { set region [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]] }
                right  { set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]] }
                bottom { set region [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]] }
                top    { set region [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]] }
            }
            lassign $region x1 y1 x2 y2
            set x1 [expr {max($x1, [$core xMin])}]
            set y1 [expr {max($y1, [$core yMin])}]
            set x2 [expr {min($x2, [$core xMax])}]
            set y2 [expr {min($y2, [$core yMax])}]
            if {$x2 - $x1 < [microns 1.0] || $y2 - $y1 < [microns 1.0]} continue
            if {[inside_any [list $x1 $y1 $x2 $y2] $corridors]} continue
            odb::dbBlockage_create $block $x1 $y1 $x2 $y2
        }
    }
}

proc inside_any {box regions} {
    lassign $box x1 y1 x2 y2
    foreach region $regions {
        lassign $region left bottom right top
        if {$x1 >= [microns $left] && $x2 <= [microns $right] && $y1 >= [microns $bottom] && $y2 <= [microns $top]} {
            return 1
        }
    }
    return 0
}

# Ports by base name, buses in index order
proc ports_of {names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list -1 $port]
            } elseif {[regexp "^[string map {\[ \\\[ \] \\\]} $name]\\\[(\\d+)\\\]\$" $port -> index]} {
                lappend bits [list $index $port]
            }
        }
        if {![llength $bits]} {
            error "no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend found [lindex $bit 1]
        }
    }
    return $found
}

# Pins in a row along one die edge, centred on a coordinate along that edge and on its tracks
proc place_pin_row {edge ports layer center pitch} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $ports]
    set track [expr {$edge in {west east} ? 0.42 : 0.48}]
    set start [snap [expr {$center - ($count - 1) * $pitch / 2.0}] $track]
    set index 0
    foreach port $ports {
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [to_microns [$die xMax]] $along] }
            south { set location [list $along 0] }
            north { set location [list $along [to_microns [$die yMax]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc report_floorplan_summary {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [master_area $master]}]
        } else {
            set cells [expr {$cells + [master_area $master]}]
        }
    }
    puts [format "floorplan: core %.0f um2, macros %.0f um2, cells %.0f um2, utilization outside macros %.1f%%" \
        $core_area $macros $cells [expr {100.0 * $cells / ($core_area - $macros)}]]
}
