# Deliberate fault for the clock check: the clock tree's buffers bypassed and removed
# Reads FAULT_IN (DEF), writes FAULT_OUT (DEF). A placed design without a tree comes out unchanged.

source flow/settings.tcl
foreach file $lef_files {
    read_lef $file
}
read_def $::env(FAULT_IN)
set block [ord::get_db_block]

# Buffers reached from the clock ports through buffers and clock gates
set buffers {}
set queue [lmap port {clk reg_clk} { [$block findBTerm $port] getNet }]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|clkbuf)} [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lappend queue [[$inst findITerm X] getNet]
        } elseif {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend queue [[$inst findITerm GCLK] getNet]
        }
    }
}

# Loads move from each buffer's output to its input, nearest the port first
foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
    }
}
puts "bypass_clock_tree: [llength $buffers] clock buffers removed"
write_def $::env(FAULT_OUT)
