# Hold in shift mode
# The scan chain that ends on the reg_clk flops drives scan_out early against the core clock's mean arrival,
# from which the shift budgets count, so that output gets delay cells here. The stage reads the shift mode's
# constraints alone, because the functional mode's exceptions between the clocks would hide that path.

source flow/common.tcl
set ::clock_tree_built 1
open_stage 10_route_eco $timing_corners $shift_sdc
set reports $flow_dir/reports
set extract_args [list -ext_model_file [corner_rules fast]]
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -verbose 1]

# Hold is repaired on the fast corner's smaller capacitance, as sign-off reads it there.
remove_fillers
extract_parasitics {*}$extract_args
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

# Hold repair leaves output ports alone, so the chain outputs get their delay cells one at a time.
proc output_hold_slack {port} {
    set worst 1e9
    foreach corner $::timing_corners {
        set path [lindex [find_timing_paths -to $port -path_delay min -corner $corner] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
set delay_cells {}
foreach port [get_ports scan_out*] {
    set added 0
    while {[output_hold_slack $port] < $scan_out_hold_margin && $added < $scan_out_delay_limit} {
        set net [get_nets -of_objects $port]
        lappend delay_cells [insert_buffer -buffer_cell $scan_out_delay_cell -net [get_full_name $net] \
            -buffer_name scan_out_delay -net_name scan_out_delay_net]
        estimate_parasitics -placement
        incr added
    }
    if {$added} {
        puts [format "shift ECO: %s gets %d delay cells, hold slack %.3f ns" [get_full_name $port] $added [output_hold_slack $port]]
    }
}
# Later repair must not take the delay cells out again
foreach delay_cell $delay_cells {
    set_dont_touch $delay_cell
}
detailed_placement
global_route -end_incremental -congestion_iterations $congestion_iterations

detailed_route -output_drc $reports/10_shift_eco_drc.rpt {*}$route_args
check_antennas -report_file $reports/10_shift_eco_antenna.rpt
filler_placement $fill_cells
check_placement -verbose
save_stage 10_shift_eco

