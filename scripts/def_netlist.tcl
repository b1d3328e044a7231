# Verilog netlist of a placed or routed DEF, for simulation: NETLIST_DEF in, NETLIST_OUT out

source flow/settings.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $::env(NETLIST_DEF)

# Fill, tap and decap cells carry no function.
set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    regexp -inline {^sg13g2_(fill|decap|tap|antenna)\S*} [[$inst getMaster] getName]
}]]
write_verilog -remove_cells [lsearch -all -inline -not $physical {}] $::env(NETLIST_OUT)
