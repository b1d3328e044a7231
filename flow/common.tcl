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
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers
    foreach {layer adjustment} $::layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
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
