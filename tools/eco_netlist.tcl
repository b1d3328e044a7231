# Netlist of a late change into the routed database, for flow/eco.tcl
# update_netlist keeps the cells that still serve, pairs registers by name and puts new cells near their logic.
set changed_nets [update_netlist $::eco_target]
puts "change: $changed_nets nets with other pins"
