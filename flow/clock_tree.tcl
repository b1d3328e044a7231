# Clock tree: trunk, root gate at the branch point, and the tree below

source flow/common.tcl
source flow/place_procs.tcl
source flow/scan_procs.tcl
source flow/clock_procs.tcl
open_stage 6_detail_place $timing_corners
set block [ord::get_db_block]

# Trunk points
# Up the corridor between the pair buffer's two columns, across its channel, out at its north side, and then
# in steps to the branch point at the middle of the datapath's sinks.
set banks [lmap index $pair_buffer_banks { find_macro $pair_buffer_pattern $index }]
lassign $banks lower_west lower_east upper_west upper_east
lassign [box_microns $lower_west] - lower_bottom corridor_west lower_top
set corridor_east [lindex [box_microns $lower_east] 0]
lassign [box_microns $upper_west] - upper_bottom - upper_top
set corridor_x [expr {($corridor_west + $corridor_east) / 2.0}]
set trunk_points [list \
    [list $corridor_x [expr {($lower_top + $upper_bottom) / 2.0}]] \
    [list $corridor_x [expr {$upper_top + 15.0}]]]

set root_inst [$block findInst $root_gate]
set gated_nets [gated_clock_nets [net_of $root_inst GCLK]]
lassign [sink_centroid $gated_nets] branch_x branch_y
set line_buffer_bottom [lindex [box_microns [find_macro $line_buffer_pattern 0]] 1]
set branch_y [expr {min(max($branch_y, $upper_top + 100.0), $line_buffer_bottom - 100.0)}]
lassign [lindex $trunk_points end] from_x from_y
set distance [expr {abs($branch_x - $from_x) + abs($branch_y - $from_y)}]
set steps [expr {max(1, int(ceil($distance / $trunk_step)))}]
for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    lappend trunk_points [list [expr {$from_x + $share * ($branch_x - $from_x)}] [expr {$from_y + $share * ($branch_y - $from_y)}]]
}
puts "clock trunk: [llength $trunk_points] buffers, branch point [format {%.0f %.0f} $branch_x $branch_y] um"

set trunk_net [build_trunk $clock_pin $trunk_points $trunk_buffer]

# Root gate
# The datapath's gate stands at the branch point, so that only the trunk and the free-running leaves toggle
# while the datapath is idle.
place_inst -name $root_gate -location [list $branch_x [expr {$branch_y + 5.0}]] -status PLACED

# Tree
# The tree builder balances the gated branches against the free-running leaves from the trunk's end on.
set_cts_config -sink_clustering_size $leaf_size -buf_list $tree_buffers
clock_tree_synthesis -max_skew $tree_max_skew -clone_clock_gates -no_tree_balance
detailed_placement

# Latency at every clock pin, with the ports' budgets taken from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $layout_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
save_stage 7_clock_tree
