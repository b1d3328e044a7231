# A copy of a layout netlist with one deliberate fault, for the fault targets of the netlist simulations

source flow/settings.tcl

foreach name {FAULT_IN FAULT_OUT FAULT_KIND} {
    if {![info exists ::env($name)]} {
        puts "netlist fault: $name not set"
        exit 1
    }
}

foreach file $lef_files {
    read_lef $file
}
read_verilog $::env(FAULT_IN)
link_design dbf
set block [ord::get_db_block]

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# The cell behind a net through buffers, or NULL
proc source_cell {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [net_of $driver A]
    }
    return NULL
}

proc is_scan_flop {inst} {
    return [expr {$inst ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc tie_pin {inst pin master} {
    set block [ord::get_db_block]
    set name "fault_[string map {{[} _ {]} _ . _ $ _ \\ {}} [$inst getName]]_$pin"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts "netlist fault: [$inst getName] $pin tied to $master"
}

# A flop inside a chain, the first by name, whose D comes from logic rather than a tie or another flop
proc chain_flop {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop $inst]} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort $names] {
        set inst [[ord::get_db_block] findInst $name]
        set data [source_cell [net_of $inst D]]
        if {[is_scan_flop [source_cell [net_of $inst SCD]]] && $data ne "NULL" && [$data findITerm CLK] eq "NULL"
                && ![string match "sg13g2_tie*" [[$data getMaster] getName]]} {
            return $inst
        }
    }
    error "no flop inside a chain"
}

# scan-data cuts one flop's SCD from its chain, scan-enable ties one flop's SCE low, and reset ties off the
# reset of the flop that drives port FAULT_PORT
switch $::env(FAULT_KIND) {
    scan-data {
        tie_pin [chain_flop] SCD sg13g2_tielo
    }
    scan-enable {
        tie_pin [chain_flop] SCE sg13g2_tielo
    }
    reset {
        set port [$block findBTerm $::env(FAULT_PORT)]
        if {$port eq "NULL"} {
            error "no port $::env(FAULT_PORT)"
        }
        set flop [source_cell [$port getNet]]
        if {$flop eq "NULL" || [$flop findITerm RESET_B] eq "NULL"} {
            error "$::env(FAULT_PORT) is not driven by a flop with a reset"
        }
        tie_pin $flop RESET_B sg13g2_tiehi
    }
    default {
        error "unknown fault kind $::env(FAULT_KIND)"
    }
}

write_verilog $::env(FAULT_OUT)
