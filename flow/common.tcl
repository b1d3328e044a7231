# Libraries, parasitics and checkpoints common to the stages

source flow/settings.tcl
set_thread_count $thread_count

proc read_libraries {{corners slow}} {
    foreach file $::lef_files {
        read_lef $file
    }
    if {$corners eq "slow"} {
        foreach file $::slow_liberty {
            read_liberty $file
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [set ::${corner}_liberty] {
            read_liberty -corner $corner $file
        }
    }
}

# A stage starts from the checkpoint of the one before
# From the clock tree on, the stages time setup and hold at the slow and fast corners with propagated clocks.
proc open_stage {name {corners slow} {sdc ""}} {
    global flow_dir layout_sdc platform_dir
    read_libraries $corners
    read_db $flow_dir/$name.odb
    read_sdc [expr {$sdc eq "" ? $layout_sdc : $sdc}]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    corner_wire_rc $corners
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer adjustment} $::layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# The platform's wire values, with each corner's capacitance scaled as sign-off scales it
proc corner_wire_rc {corners} {
    source $::platform_dir/setRC.tcl
    set file [open $::platform_dir/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file
    foreach corner $corners {
        if {![dict exists $::wire_capacitance_scale $corner]} continue
        set scale [dict get $::wire_capacitance_scale $corner]
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line - command capacitance]} continue
            regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $scale}]" line
            if {[llength $corners] > 1} {
                append line " -corner $corner"
            }
            eval $line
        }
    }
}

# Runtime copy of the extraction rules for one corner
proc corner_rules {corner} {
    set rules $::flow_dir/rules/$corner.rules
    if {![file exists $rules]} {
        file mkdir [file dirname $rules]
        exec python3 flow/scale_rules.py $::platform_dir/rcx_patterns.rules $rules [dict get $::wire_capacitance_scale $corner]
    }
    return $rules
}

# Copy of a SPEF file whose capacitance unit is scaled
proc scale_spef {source target scale} {
    set in [open $source]
    set out [open $target.new w]
    fconfigure $in -translation binary
    fconfigure $out -translation binary
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line - value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            break
        }
        puts $out $line
    }
    if {[eof $in]} {
        error "$source: no capacitance unit"
    }
    fcopy $in $out
    close $in
    close $out
    file rename -force $target.new $target
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Down and up to a grid
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

proc grid_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# Supply pins of cells and macros
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}
