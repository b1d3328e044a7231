# Clock insertion and skew at the slow, typical and fast corners

# Limits of the specification, and the tighter goals that the slow corner is to keep as margin
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.6}]
set insertion_goal 2.85
set skew_goal 0.55
set corners {slow typical fast}
set report_count 5
# A leaf of a built tree drives far fewer sinks than this.
set leaf_sink_limit 100

source flow/settings.tcl
source scripts/corner_libraries.tcl
require_file clock-report $::env(CHECK_DEF)

# Each corner is timed in a session of its own, because latencies read from several corners in one session mix.
# Without CLOCK_CORNER the script starts those sessions, collects what they measured and judges.
if {![info exists ::env(CLOCK_CORNER)]} {
    set log_dir $::env(CLOCK_LOG_DIR)
    file mkdir $log_dir
    set failures {}
    set figures {}
    set parasitics {}
    set threads [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 1}]
    foreach corner $corners {
        set spef_name CHECK_SPEF_[string toupper $corner]
        set ::env(CLOCK_CORNER) $corner
        set ::env(CLOCK_SPEF) [expr {[info exists ::env($spef_name)] ? $::env($spef_name) : ""}]
        set log [file join $log_dir $corner.log]
        catch {exec [info nameofexecutable] -no_splash -threads $threads -exit [info script] > $log 2>@1}
        set text [read [set channel [open $log]]]
        close $channel

        if {[regexp -line {^clock-report FAIL cannot run: (.*)$} $text match reason]} {
            puts "clock-report FAIL cannot run: $corner corner: $reason (log $log)"
            exit 1
        }
        foreach line [split $text \n] {
            if {[string match "clock-report info *" $line]} {
                puts $line
            }
        }
        if {![regexp -line {^clock-report (parasitics .*)$} $text match source]} {
            puts "clock-report FAIL cannot run: $corner corner ended without a result (log $log)"
            exit 1
        }
        lappend parasitics "$corner [string map {"parasitics " ""} $source]"

        set measured [regexp -all -inline -line {^clock-report measured (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\d+)$} $text]
        if {[llength $measured] != 2 * 10} {
            puts "clock-report FAIL cannot run: $corner corner measured [expr {[llength $measured] / 10}] clocks, not 2 (log $log)"
            exit 1
        }
        foreach {match clock latest earliest skew late_pin sinks macro_sinks buffers widest} $measured {
            dict set figures $corner $clock [list $latest $skew]
            if {$sinks > 10 && ($buffers == 0 || $widest > $leaf_sink_limit)} {
                lappend failures "no clock tree on $clock at the $corner corner (a net drives $widest sinks)"
            }
            if {$latest > $insertion_limit} {
                lappend failures [format "%s insertion %.3f ns at the %s corner, at %s" $clock $latest $corner $late_pin]
            }
            if {$skew > $skew_limit} {
                lappend failures [format "%s skew %.3f ns at the %s corner" $clock $skew $corner]
            }
        }
    }

    # Margin at the slow corner, for information
    lassign [dict get $figures slow clk] insertion skew
    set goals [expr {$insertion <= $insertion_goal && $skew <= $skew_goal ? "met" : "not met"}]
    puts [format "clock-report info margin goals at the slow corner (insertion at most %.2f ns, skew at most %.2f ns) %s: insertion %.3f ns, skew %.3f ns" \
        $insertion_goal $skew_goal $goals $insertion $skew]

    # Result
    set summary [lmap corner $corners {
        format "%s %.3f/%.3f" $corner {*}[dict get $figures $corner clk]
    }]
    set passed [expr {![llength $failures]}]
    puts [format "clock-report %s clk insertion/skew %s ns (limits %.1f/%.1f ns), %s%s" \
        [expr {$passed ? "PASS" : "FAIL"}] [join $summary {, }] $insertion_limit $skew_limit [join $parasitics {; }] \
        [expr {$passed ? "" : ": [join $failures {; }]"}]]
    exit [expr {$passed ? 0 : 1}]
}

# One corner
set corner $::env(CLOCK_CORNER)
set spef $::env(CLOCK_SPEF)
read_layout $corner $::env(CHECK_DEF)

# Insertion and skew are judged without the timing derates of the constraints.
unset_timing_derate

puts "clock-report [read_parasitics clock-report $spef]"

# Sinks of each clock port, with the parity of inverters ahead of them
set block [ord::get_db_block]
set sink_parity {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [$block findBTerm [get_name [lindex [get_property $clock sources] 0]]]
    set queue [list [list [$port getNet] 0]]
    set seen {}
    set sinks {}
    set macro_sinks 0
    set buffers 0
    set widest 0
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parity
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set sink "[string map {\\ {}} [$inst getName]]/$pin"
            if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [$master getName] match kind]} {
                incr buffers
                set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
                lappend queue [list [[$inst findITerm $output] getNet] [expr {$kind in {inv clkinv} ? !$parity : $parity}]]
            } elseif {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
                lappend queue [list [[$inst findITerm GCLK] getNet] $parity]
            } elseif {[$master isBlock] && [regexp {^[AB]_CLK$} $pin]} {
                dict set sink_parity $name $sink $parity
                incr macro_sinks
                incr fanout
            } elseif {$pin in {CLK GATE_N GATE}} {
                dict set sink_parity $name $sink $parity
                incr fanout
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    dict set networks $name [list [dict size [dict get $sink_parity $name]] $macro_sinks $buffers $widest]
}

# Arrival of the clock's rising edge at every sink
# The timer names pins as the netlist does, so sinks are found among the clock-like pins of all cells.
set arrival_of {}
foreach pin [get_pins -hierarchical {*/CLK */GATE_N */GATE */A_CLK */B_CLK}] {
    set name [string map {\\ {}} [get_full_name $pin]]
    foreach clock [dict keys $sink_parity] {
        if {[dict exists $sink_parity $clock $name]} {
            set edge [expr {[dict get $sink_parity $clock $name] ? "fall" : "rise"}]
            dict set arrival_of $clock $name [get_property $pin arrival_max_$edge]
        }
    }
}

foreach clock [dict keys $sink_parity] {
    lassign [dict get $networks $clock] sink_count macro_sinks buffers widest
    set arrivals [expr {[dict exists $arrival_of $clock] ? [dict get $arrival_of $clock] : {}}]
    if {[dict size $arrivals] != $sink_count} {
        puts "clock-report FAIL cannot run: [dict size $arrivals] of $sink_count sinks of $clock found by the timer"
        exit 1
    }
    dict for {sink arrival} $arrivals {
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            puts "clock-report FAIL cannot run: no clock arrival at $sink ($arrival)"
            exit 1
        }
    }

    set order [lsort -stride 2 -index 1 -real -decreasing $arrivals]
    lassign [lrange $order 0 1] late_pin latest
    lassign [lrange $order end-1 end] early_pin earliest
    set skew [expr {$latest - $earliest}]
    puts [format "clock-report info %-7s %-7s %5d sinks (%d SRAM clock pins), %d buffers and inverters, largest fanout to sinks %d" \
        $corner $clock $sink_count $macro_sinks $buffers $widest]
    puts [format "clock-report info %-7s %-7s insertion %.3f ns, earliest %.3f ns, skew %.3f ns" \
        $corner $clock $latest $earliest $skew]
    set ascending [lsort -stride 2 -index 1 -real -increasing $arrivals]
    foreach {label pins} [list latest [lrange $order 0 [expr {2 * $report_count - 1}]] \
            earliest [lrange $ascending 0 [expr {2 * $report_count - 1}]]] {
        set text [lmap {sink arrival} $pins { format "%s %.3f" $sink $arrival }]
        puts "clock-report info $corner $clock $label: [join $text {, }]"
    }
    puts [format "clock-report measured %s %.4f %.4f %.4f %s %d %d %d %d" \
        $clock $latest $earliest $skew $late_pin $sink_count $macro_sinks $buffers $widest]
}

# The timer's own summary, as a cross-check of the sinks found above
sta::redirect_string_begin
report_clock_latency -clocks clk -digits 3
set text [sta::redirect_string_end]
set section [lindex [regexp -inline {rise -> rise.*?skew} $text] 0]
if {[regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $section match minimum maximum]} {
    puts [format "clock-report info %-7s clk     the timer's latency report: %.3f to %.3f ns" $corner $minimum $maximum]
}
