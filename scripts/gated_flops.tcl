# Share of flip-flops whose clock passes a clock gate
# Holds the specification's limit of at least 90% of the flip-flops behind clock gates.

source flow/settings.tcl
source scripts/corner_libraries.tcl

# Limit, and the netlist (top dbf) or DEF
set limit [expr {[info exists ::env(GATED_LIMIT)] ? $::env(GATED_LIMIT) : 0.90}]
set root_gate_pattern {u_datapath_gate[./]u_cell}

foreach file $lef_files {
    read_lef $file
}
set input $::env(GATED_INPUT)
require_file gated-flops $input
if {[file extension $input] eq ".def"} {
    read_def $input
} else {
    foreach file $slow_liberty {
        read_liberty $file
    }
    read_verilog $input
    link_design dbf
}
set block [ord::get_db_block]

proc is_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Buffers and inverters pass the clock on from their input
proc through_buffer {inst} {
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
    }
    return ""
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell [$iterm getInst]]
        }
    }
    return [list none ""]
}

# Clock source of a net: {port or cell or none, name, gates from the sink towards the port}
proc clock_source {net} {
    if {[dict exists $::sources $net]} {
        return [dict get $::sources $net]
    }
    lassign [driver_of $net] kind driver
    set result [list $kind [expr {$kind eq "cell" ? [$driver getName] : $driver}] {}]
    if {$kind eq "cell"} {
        set next [through_buffer $driver]
        if {$next eq "" && [is_gate $driver]} {
            set next [[$driver findITerm CLK] getNet]
        }
        if {$next ne "" && $next ne "NULL"} {
            lassign [clock_source $next] kind name gates
            if {[is_gate $driver]} {
                set gates [linsert $gates 0 $driver]
            }
            set result [list $kind $name $gates]
        }
    }
    dict set ::sources $net $result
    return $result
}
set sources {}

# Source of a gate's enable through buffers, to find copies of the root gate
proc enable_source {gate} {
    set net [[$gate findITerm GATE] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind ne "cell"} {
            return "$kind $driver"
        }
        set next [through_buffer $driver]
        if {$next eq ""} {
            return "cell [$driver getName]"
        }
        set net $next
    }
    return "none"
}

# Clock gates by kind
set gates {}
set root ""
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        lappend gates $inst
        if {[regexp "^$root_gate_pattern\$" [$inst getName]]} {
            set root $inst
        }
    }
}
set root_enable [expr {$root eq "" ? "" : [enable_source $root]}]
set gate_kind {}
set tied_on {}
foreach gate $gates {
    set name [$gate getName]

    # A gate whose enable is tied high gates nothing.
    set source [enable_source $gate]
    set driver [expr {[string match "cell *" $source] ? [$block findInst [string range $source 5 end]] : "NULL"}]
    if {$driver ne "NULL" && [string match sg13g2_tiehi* [[$driver getMaster] getName]]} {
        dict set tied_on $gate 1
    }
    if {$gate eq $root} {
        dict set gate_kind $gate root
    } elseif {[string match "*u_datapath_gate*" $name] || [enable_source $gate] eq $root_enable} {
        dict set gate_kind $gate clone
    } elseif {[regexp {[./]u_cell$} $name]} {
        dict set gate_kind $gate leaf
    } else {
        dict set gate_kind $gate inferred
    }
}

# Flip-flops and their clock paths
set total 0
set gated 0
set behind_root 0
set behind_leaf 0
set latches 0
set by_gate {}
set ungated_by_port {}
set ungated_by_unit {}
set unresolved {}
set macro_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lassign [clock_source [$iterm getNet]] kind name path
                lappend macro_pins [expr {[llength $path] ? "gated" : "free"}]
            }
        }
        continue
    }
    if {[$master findMTerm GATE_N] ne "NULL" || [regexp {^sg13g2_dl[lh]} [$master getName]]} {
        incr latches
        continue
    }
    if {[$master findMTerm CLK] eq "NULL" || [is_gate $inst]} {
        continue
    }
    incr total
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        lappend unresolved "[$inst getName] (clock pin open)"
        continue
    }
    lassign [clock_source $net] kind name path
    set path [lmap gate $path { expr {[dict exists $tied_on $gate] ? [continue] : $gate} }]
    if {$kind ne "port"} {
        lappend unresolved "[$inst getName] (clock from $kind $name)"
    }
    if {![llength $path]} {
        dict incr ungated_by_port $name
        dict incr ungated_by_unit [lindex [split [$inst getName] "./"] 0]
        continue
    }
    incr gated
    dict incr by_gate [lindex $path 0]
    if {$root ne "" && $root in $path} {
        incr behind_root
    }
    if {[lsearch -not -exact [lmap gate $path { dict get $gate_kind $gate }] root] >= 0} {
        incr behind_leaf
    }
}

# Split by gate
set kinds {root {root gate} clone {copies of the root gate} leaf {instantiated leaf gates} inferred {inferred gates}}
foreach {kind text} $kinds {
    set members {}
    dict for {gate gate_type} $gate_kind {
        if {$gate_type eq $kind} {
            lappend members $gate
        }
    }
    set flops 0
    set detail {}
    foreach gate $members {
        set count [expr {[dict exists $by_gate $gate] ? [dict get $by_gate $gate] : 0}]
        incr flops $count
        lappend detail "[string map {\\ ""} [$gate getName]] $count"
    }
    if {$kind eq "inferred" && [llength $members] > 4} {
        set counts [lmap gate $members { expr {[dict exists $by_gate $gate] ? [dict get $by_gate $gate] : 0} }]
        set detail [list "from [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops each"]
    }
    puts [format "gated-flops  info %-26s %3d gates, %6d flops nearest to them%s" $text [llength $members] $flops \
        [expr {[llength $detail] ? " ([join $detail {, }])" : ""}]]
}
puts [format "gated-flops  info behind the root gate at any depth %d, behind a gate other than the root %d (%.1f%%)" \
    $behind_root $behind_leaf [expr {$total ? 100.0 * $behind_leaf / $total : 0}]]
set units_text [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_by_unit] { list $unit $count }]
puts "gated-flops  info ungated by clock port: $ungated_by_port; by unit: [join [lrange $units_text 0 7] {, }]"
puts "gated-flops  info [dict size $tied_on] gates with their enable tied high, counted as no gate"
puts "gated-flops  info $latches latches left out (lockup latch), SRAM clock pins: [llength [lsearch -all $macro_pins gated]] gated, [llength [lsearch -all $macro_pins free]] free"

# Result
if {$root eq ""} {
    lappend unresolved "no root gate matching $root_gate_pattern"
}
if {$total == 0} {
    puts "gated-flops FAIL cannot run: no flip-flop found in $input"
    exit 1
}
set share [expr {double($gated) / $total}]
set passed [expr {$share >= $limit && ![llength $unresolved]}]
puts [format "gated-flops %s %.1f%% of %d flip-flops behind a clock gate (%d gated, limit %.0f%%)%s, on %s" \
    [expr {$passed ? "PASS" : "FAIL"}] [expr {100 * $share}] $total $gated [expr {100 * $limit}] \
    [expr {[llength $unresolved] ? "; [llength $unresolved] clock paths not traced to a port, such as [lrange $unresolved 0 2]" : ""}] \
    $input]
exit [expr {$passed ? 0 : 1}]
