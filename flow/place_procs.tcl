# Capture of the SRAM outputs in the channels

# Cells from an SRAM output to the flops that capture it, through a few levels of logic
proc capture_cells {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm CLK] ne "NULL"} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
            continue
        }
        # Buffers and inverters do not count as a level of logic.
        set level [expr {[regexp {^sg13g2_(buf|inv)_} [$master getName]] ? 0 : 1}]
        if {$depth < $level} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set behind [capture_cells [$output getNet] [expr {$depth - $level}]]
                if {[llength $behind]} {
                    lappend found $inst {*}$behind
                }
            }
        }
    }
    return $found
}

# An inclusive region of one or more boxes holds the capture cells of the macros that face it
proc fence_captures {name boxes macros} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [microns $x1] [microns $y1] [microns $x2] [microns $y2]
    }
    set members {}
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend members {*}[capture_cells [$iterm getNet] $::capture_depth]
            }
        }
    }
    set members [lsort -unique $members]
    foreach inst $members {
        if {[$inst getRegion] eq "NULL"} {
            $region addInst $inst
        }
    }
    return [llength $members]
}

proc find_macro {pattern index} {
    set inst [[ord::get_db_block] findInst [format $pattern $index]]
    if {$inst eq "NULL"} {
        error "macro [format $pattern $index] not found"
    }
    return $inst
}

proc box_microns {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { to_microns $value }]
}

# The pair buffer's read data is captured at the channel's east mouth, where the sequencer's read side sits
proc fence_pair_buffer_capture {} {
    set banks [lmap index $::pair_buffer_banks { find_macro $::pair_buffer_pattern $index }]
    lassign $banks lower_west lower_east upper_west upper_east
    lassign [box_microns $upper_east] - - right top
    set bottom [lindex [box_microns $lower_east] 1]
    # The region starts a little east of the macros: capture cells inside the channel, or right at its end,
    # crowded the wires that leave it.
    set left [expr {$right + $::capture_clearance}]
    set box [list $left $bottom [expr {$left + $::capture_reach}] [expr {$top + $::capture_reach}]]
    set count [fence_captures capture_pair_buffer [list $box] $banks]
    puts "pair buffer capture: $count cells held at the east mouth"
}
