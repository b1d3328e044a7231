# Late change on the routed database

source flow/common.tcl
source flow/scan_procs.tcl
source flow/eco_procs.tcl
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
set flow_dir [file dirname $::env(ECO_START)]
open_stage [file rootname [file tail $::env(ECO_START)]] $timing_corners
set block [ord::get_db_block]
set flow_dir $::env(ECO_DIR)
set reports $flow_dir/reports
file mkdir $reports
source $::env(ECO_CHAINS)

# Limits of a change
set eco_cell_limit 250
set leaf_sink_limit 8
# The Liberty's default fanout limit, which sign-off holds every net to
set fanout_limit 8
# Wire that a shift hop between two clock leaves is worth, in um (chain_insert_run)
set chain_leaf_penalty 200.0
set eco_rounds 3
# Data slew on the nets that the change adds or touches, in ns. The base's data nets keep the library's limits
# (flow/layout.sdc), but a change's new wires run hundreds of microns between the skid buffer, the ingress
# control and the register block from gates that its synthesis sized for short wires: left at the library's
# limits they began the repair rounds 2.3 ns short of setup, and three rounds of setup repair buffered gate by
# gate to -0.40 ns with 412 cells.
set eco_data_slew 0.6
# A change may add a synchronizer, whose flops join a register port leaf of their own clock.
lappend spare_leaf_units u_regport

remove_fillers
set start_cells [cell_snapshot]
set start_sinks [clock_sink_counts]
set start_clock_tree [clock_tree_record {clk reg_clk}]
set start_pins [connection_snapshot]
global_route -start_incremental

# Netlist of the change
set ::eco_target $::env(ECO_TARGET)
source $::env(ECO_NETLIST_HOOK)
set changes [cell_changes $start_cells [cell_snapshot]]
set added [dict get $changes added]
puts "change: [llength $added] cells added, [llength [dict get $changes removed]] removed, [llength [dict get $changes resized]] resized"

# The clock tree stays as it was
# A change whose synthesis gates other registers, or none, would rebuild clock branches, so it stops here.
set clock_changes [clock_tree_changes $start_clock_tree {clk reg_clk}]
if {[llength $clock_changes]} {
    error "the change alters the clock tree in [llength $clock_changes] places: [lrange $clock_changes 0 9]"
}

# Registers keep their names
set lost_registers {}
foreach name [dict get $changes removed] {
    if {[lindex [dict get $start_cells $name] 0] in [concat [dict values $scan_swap] $lockup_master]} {
        lappend lost_registers $name
    }
}
puts "change: registers of the start gone: [llength $lost_registers] $lost_registers"

# New flops on clock leaves and scan chains
set new_flops [lmap name $added { expr {[is_scan_flop [find_inst $name]] ? $name : [continue]} }]
set edited_nets {}
set leaves {}
set chains $eco_chains
set runs {}
foreach name $new_flops {
    set flop [find_inst $name]
    set leaf [join_clock_leaf $flop $spare_leaf_units $leaf_sink_limit $start_sinks $new_flops]
    move_to_leaf $flop $leaf
    lappend leaves $leaf
    dict lappend runs [lindex [split $name .] 0] $flop
    puts "change: $name on clock leaf [$leaf getName]"
}

# The new flops of each unit go into one chain as one run, so that their shift hops stay between free-running
# leaves; only the run's two ends meet flops of other leaves.
dict for {unit flops} $runs {
    lassign [chain_insert_run $flops $chains] chains chain next
    foreach flop $flops {
        lappend edited_nets [net_of $flop SCD] [net_of $flop Q]
    }
    puts "change: [llength $flops] new flops of $unit into scan chain $chain ahead of $next"
}
lappend edited_nets {*}$leaves
lassign [use_spare_fanout $added $fanout_limit] spare_pins spare_ties
puts "change: $spare_pins pins moved to nets with room, $spare_ties tie cells no longer needed"
set added [lmap name $added { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]
set lengths [chain_lengths_of $chains]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
puts [format "change: scan chains of %s flops, spread %.2f%%" [join $lengths " "] [expr {100 * $spread}]]
if {$spread > $scan_balance} {
    error "scan chains differ by more than [expr {100 * $scan_balance}]%"
}

# New cells into free sites beside their logic
puts "change: [draw_together $added 40] new logic cells drawn together"
place_new_cells $added
# Touched nets are kept by name, since repair may remove a net that it no longer needs.
set touched [net_names [concat [nets_of_cells $added] [rewired_nets $start_pins] $edited_nets]]

# Fanout, slew and load of the touched nets, with the flow's routed load margin
estimate_parasitics -placement
set_max_transition $eco_data_slew [current_design]
set before [cell_snapshot]
set held [hold_all_but $added [live_nets $touched]]
set fixed [fix_all_but $added]
repair_design -cap_margin $routed_load_margin -slew_margin $routed_load_margin
unfix $fixed
release $held
set buffered [dict get [cell_changes $before [cell_snapshot]] added]
place_new_cells $buffered
lappend added {*}$buffered
set touched [lsort -unique [concat $touched [net_names [nets_of_cells $buffered]]]]
puts "change: [llength $buffered] cells for fanout, slew and load"

set moved [dict get [cell_changes $start_cells [cell_snapshot]] moved]
set moved [lmap name $moved { expr {$name in $added ? [continue] : $name} }]
puts "change: [llength $moved] cells of the start moved"

# Incremental route of what the change touched
puts "change: wires taken up on [destroy_wires [live_nets $touched]] of [llength $touched] nets"
global_route -end_incremental -congestion_iterations $congestion_iterations
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer -verbose 1]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
detailed_route -output_drc $reports/eco_drc.rpt {*}$route_args

# Repair of what the change costs
# The paths through the new cells and the touched nets must keep the flow's routed setup margin and its hold
# margin, on each corner's parasitics as sign-off scales them. The clock leaves that took new flops are left out
# of that, because their other flops' paths are not the change's to repair. Repair may change only the new cells
# and the touched nets, and each round is routed again.
set round 0
while 1 {
    extract_parasitics {*}$extract_args
    write_spef $flow_dir/eco.spef
    foreach corner $timing_corners {
        scale_spef $flow_dir/eco.spef $flow_dir/eco_$corner.spef [dict get $wire_capacitance_scale $corner]
        read_spef -corner $corner $flow_dir/eco_$corner.spef
    }
    set observed [change_pins $added [lmap net [live_nets $touched] { expr {$net in $leaves ? [continue] : $net} }]]
    lassign [pin_slack $observed] setup setup_pin hold hold_pin
    puts [format "change: round %d, worst setup %.3f ns at %s and hold %.3f ns at %s, through %d pins" \
        $round $setup $setup_pin $hold $hold_pin [llength $observed]]
    if {($setup >= $routed_setup_margin && $hold >= $hold_margin) || $round == $eco_rounds} break
    incr round

    global_route -start_incremental
    set before [cell_snapshot]
    # Setup repair may also size the start's buffers and inverters that carry a signal into the change: on the
    # recovered base the core count crosses 900 um through inverters sized for its old loads. Hold repair
    # changes only the change's cells and nets.
    if {$setup < $routed_setup_margin} {
        set feeding [feeding_buffers $added]
        set held [hold_all_but [concat $added $feeding] [live_nets $touched]]
        set fixed [fix_all_but [concat $added $feeding]]
        repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
        unfix $fixed
        release $held
    }
    set held [hold_all_but $added [live_nets $touched]]
    set fixed [fix_all_but $added]
    repair_timing -hold -hold_margin $hold_margin
    unfix $fixed
    release $held
    set repaired [dict get [cell_changes $before [cell_snapshot]] added]
    set resized [dict get [cell_changes $before [cell_snapshot]] resized]
    lappend added {*}$repaired
    place_new_cells [concat $repaired $resized]
    set round_nets [nets_of_cells [concat $repaired $resized]]
    set touched [lsort -unique [concat $touched [net_names $round_nets]]]
    destroy_wires $round_nets
    global_route -end_incremental -congestion_iterations $congestion_iterations
    detailed_route -output_drc $reports/eco_drc.rpt {*}$route_args
}

report_checks -path_delay max -through [get_pins $setup_pin] -format full_clock_expanded -digits 3 > $reports/eco_timing.rpt
report_checks -path_delay min -through [get_pins $hold_pin] -format full_clock_expanded -digits 3 >> $reports/eco_timing.rpt
file delete {*}[glob $flow_dir/eco*.spef]

# Antennas on the new wires
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/eco_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/eco_antenna.rpt

# Summary of the change, fill aside
set changes [cell_changes $start_cells [cell_snapshot]]
set added [dict get $changes added]
set moved [dict get $changes moved]
set moved [lmap name $moved { expr {$name in $added ? [continue] : $name} }]
set summary [open $reports/eco_change.rpt w]
foreach kind {added removed resized} {
    set names [dict get $changes $kind]
    puts $summary "cells $kind: [llength $names]"
    foreach name $names {
        set inst [$block findInst $name]
        puts $summary "  $name [expr {$inst eq "NULL" ? [lindex [dict get $start_cells $name] 0] : [[$inst getMaster] getName]}]"
    }
}
puts $summary "cells moved: [llength $moved] $moved"
foreach name $new_flops {
    set leaf [net_of [find_inst $name] CLK]
    puts $summary "new flop $name: clock leaf [$leaf getName] with [clock_sinks $leaf] sinks"
}
puts $summary "scan chains: [join $lengths { }] flops"
puts $summary "detailed route markers: [route_markers $reports/eco_drc.rpt]"
puts $summary "antenna violations: [check_antennas]"
set unrouted [unrouted_nets]
puts $summary "nets without wire: [llength $unrouted] [lrange $unrouted 0 9]"
close $summary
puts "change: [llength $added] cells added and [llength $moved] moved, [llength [dict get $changes removed]] removed"

filler_placement $fill_cells
connect_supplies
check_placement -verbose
write_db $flow_dir/eco.odb

if {[llength $unrouted]} {
    error "[llength $unrouted] nets are left without wire"
}
# The limit is sign-off's goal for the change; the database is kept either way, so that sign-off can judge it.
if {[llength $added] + [llength $moved] > $eco_cell_limit} {
    puts "change: [expr {[llength $added] + [llength $moved]}] cells added and moved, over the limit of $eco_cell_limit"
}
