# Clock insertion and skew at the slow, typical and fast corners
# Holds the specification's limits: insertion at most 3.0 ns and skew at most 0.6 ns at every corner, macro
# clock pins included. Inputs: CHECK_DEF, CHECK_SPEF_SLOW, CHECK_SPEF_TYPICAL, CHECK_SPEF_FAST (a corner
# without its own file takes the slow one; none at all: placement estimate), CLOCK_INSERTION_LIMIT and
# CLOCK_SKEW_LIMIT.

source flow/settings.tcl
source scripts/corner_libraries.tcl
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set corners {slow typical fast}
# A leaf of a built tree drives far fewer sinks than this.
set leaf_sink_limit 100
require_file clock-report $::env(CHECK_DEF)

# Design at three corners
define_corners {*}$corners
foreach corner $corners {
    foreach file [dict get $corner_liberty $corner] {
        read_liberty -corner $corner $file
    }
}
foreach file $lef_files {
    read_lef $file
}
read_def $::env(CHECK_DEF)
read_sdc constraints/func.sdc

# Insertion and skew are judged without the timing derates of the constraints.
unset_timing_derate
set_propagated_clock [all_clocks]

# Parasitics
set spef_files {}
foreach corner $corners {
    set name CHECK_SPEF_[string toupper $corner]
    dict set spef_files $corner [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
if {[dict get $spef_files slow] ne ""} {
    set parasitics {}
    foreach corner $corners {
        set file [dict get $spef_files $corner]
        if {$file eq ""} {
            set file [dict get $spef_files slow]
        }
        require_file clock-report $file
        read_spef -corner $corner $file
        lappend parasitics "$corner [file tail $file]"
    }
    set parasitics "parasitics [join $parasitics {, }]"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}

# Clock network by port: sinks, buffers and the largest fanout to sinks
set block [ord::get_db_block]
set failures {}
set networks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
    set queue [list [$port getNet]]
    set seen {}
    set sinks 0
    set macro_sinks 0
    set buffers 0
    set widest 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [$master getName]]} {
                incr buffers
                lappend queue [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            } elseif {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[$master isBlock] && [regexp {^[AB]_CLK$} $pin]} {
                incr sinks
                incr macro_sinks
                incr fanout
            } elseif {$pin in {CLK GATE_N GATE}} {
                incr sinks
                incr fanout
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    dict set networks $name [list $sinks $macro_sinks $buffers $widest]
    puts [format "clock-report info %-7s %5d sinks (%d SRAM clock pins), %d buffers and inverters, largest fanout to sinks %d" \
        $name $sinks $macro_sinks $buffers $widest]
    if {$sinks > 10 && ($buffers == 0 || $widest > $leaf_sink_limit)} {
        lappend failures "no clock tree on $name (a net drives $widest sinks)"
    }
}

# Latency to every sink by corner
foreach corner $corners {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -scenes $corner -digits 3
        set text [sta::redirect_string_end]
        set section [lindex [regexp -inline {rise -> rise.*?skew} $text] 0]
        if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $section match minimum maximum] ||
            ![regexp -line {^\s*(-?[0-9.]+)\s+skew\s*$} $section match skew]} {
            puts "clock-report FAIL cannot run: no latency read for $name at the $corner corner"
            puts $text
            exit 1
        }
        set sink_pins [regexp -all -inline -line {network latency (\S+)} $section]
        set early_pin [lindex $sink_pins 1]
        set late_pin [lindex $sink_pins end]
        puts [format "clock-report info %-7s %-7s latency %.3f to %.3f ns, skew %.3f ns (earliest %s, latest %s)" \
            $corner $name $minimum $maximum $skew $early_pin $late_pin]
        if {$maximum > $insertion_limit} {
            lappend failures [format "%s insertion %.3f ns at the %s corner" $name $maximum $corner]
        }
        if {$skew > $skew_limit} {
            lappend failures [format "%s skew %.3f ns at the %s corner, earliest sink %s" $name $skew $corner $early_pin]
        }
    }
}

# Result
set passed [expr {![llength $failures]}]
puts [format "clock-report %s insertion limit %.1f ns, skew limit %.1f ns at the slow, typical and fast corners, %s%s" \
    [expr {$passed ? "PASS" : "FAIL"}] $insertion_limit $skew_limit $parasitics \
    [expr {$passed ? "" : ": [join $failures {; }]"}]]
exit [expr {$passed ? 0 : 1}]
