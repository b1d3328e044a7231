# Clock trunk and tree helpers

# Nets of a clock below a net: the net itself and those behind the clock gates that it reaches
proc gated_clock_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend found {*}[gated_clock_nets [$output getNet]]
    }
    return $found
}

# Mean place of the registers and gates on a set of clock nets, with the SRAMs left out
proc sink_centroid {nets} {
    set x 0.0
    set y 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            lassign [inst_center $inst] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            incr count
        }
    }
    return [list [to_microns [expr {$x / $count}]] [to_microns [expr {$y / $count}]]]
}

# A chain of buffers from the clock port through the given points; returns the net after the last one
proc build_trunk {port points master} {
    set net [port_net $port]
    set buffers {}
    foreach point $points {
        set buffer [insert_buffer -buffer_cell $master -net [$net getName] -location $point \
            -buffer_name clock_trunk -net_name clock_trunk_net]
        lappend buffers $buffer
        set net [net_of [odb_inst $buffer] X]
    }
    # Later repair must neither size nor remove the trunk
    foreach buffer $buffers {
        set_dont_touch $buffer
    }
    return $net
}

proc odb_inst {sta_inst} {
    return [[ord::get_db_block] findInst [get_full_name $sta_inst]]
}
