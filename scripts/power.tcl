# Idle standard-cell power against full load, from gate-level activity
# Holds the specification's limit: idle standard-cell power (cores idle over 1,000 cycles) at most 15% of full
# load. The SRAM macros are left out of both figures.

source flow/settings.tcl
source scripts/corner_libraries.tcl

# Layout, parasitics (none: estimated from placement) and the activity of both states
set limit [expr {[info exists ::env(POWER_LIMIT)] ? $::env(POWER_LIMIT) : 0.15}]
# Power is budgeted at the nominal supply and temperature.
set corner typical
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set states [list full $::env(POWER_FULL_VCD) $::env(POWER_FULL_SCOPE) idle $::env(POWER_IDLE_VCD) $::env(POWER_IDLE_SCOPE)]
require_file idle-power $::env(CHECK_DEF)
foreach {state vcd scope} $states {
    require_file idle-power $vcd
}
package require json

# Design at the typical corner
read_layout $corner $::env(CHECK_DEF)
set parasitics [read_parasitics idle-power $spef]

# Clock pins must switch within the clock's period
# The power engine allows a pin no more transitions than its transition time permits. Without a clock tree a
# gated clock net has transitions of a hundred nanoseconds, so the flip-flops' clock power would be cut to a
# small share and both figures would be wrong.
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set slowest 0.0
set slowest_pin ""
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
    }
}
if {$slowest > $half_period} {
    puts [format "idle-power FAIL cannot run: transition of %.1f ns at %s, over half the clock period (no clock tree?), so clock activity would be capped" \
        $slowest $slowest_pin]
    exit 1
}
puts [format "idle-power   info slowest clock pin transition %.3f ns (%s)" $slowest $slowest_pin]

# Rising edges per second of a one-bit signal of the trace, in the scope given as module names joined by /
proc vcd_clock_rate {vcd scope name} {
    set channel [open $vcd r]
    set unit 1e-9
    set stack {}
    set id ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^\$timescale\s*(\d+)\s*(s|ms|us|ns|ps|fs)} $line match count suffix]} {
            set unit [expr {$count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $suffix]}]
        } elseif {[regexp {^\$scope\s+\S+\s+(\S+)} $line match module]} {
            lappend stack $module
        } elseif {[string match {$upscope*} $line]} {
            set stack [lrange $stack 0 end-1]
        } elseif {[regexp {^\$var\s+\S+\s+1\s+(\S+)\s+(\S+)} $line match code signal]} {
            if {$signal eq $name && [join $stack /] eq $scope} {
                set id $code
            }
        } elseif {[string match {$enddefinitions*} $line]} {
            break
        }
    }
    if {$id eq ""} {
        close $channel
        puts "idle-power FAIL cannot run: no one-bit $name under $scope in [file tail $vcd]"
        exit 1
    }
    set rise "1$id"
    set time 0
    set first -1
    set last -1
    set edges 0
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "#"} {
            set time [string range $line 1 end]
        } elseif {$line eq $rise} {
            if {$first < 0} {
                set first $time
            }
            set last $time
            incr edges
        }
    }
    close $channel
    if {$edges < 2 || $last <= $first} {
        puts "idle-power FAIL cannot run: $name has $edges rising edges in [file tail $vcd]"
        exit 1
    }
    return [expr {($edges - 1) / (($last - $first) * $unit)}]
}

# Every state's activity must cover the design, or its figure means nothing.
set pin_count [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]
set results {}
foreach {state vcd scope} $states {
    sta::redirect_string_begin
    read_vcd -scope $scope $vcd
    set annotation [sta::redirect_string_end]
    if {![regexp {Annotated ([0-9]+) pin activities} $annotation match annotated]} {
        puts "idle-power FAIL cannot run: no activity read from $vcd under $scope"
        exit 1
    }
    # The trace must hold the clock at its period. The power engine takes the clock network's activity from the
    # constraints whatever the trace says, so the clock port's rising edges are counted in the trace itself.
    set rate [vcd_clock_rate $vcd $scope clk]
    set expected [expr {1.0 / ([get_property [get_clocks clk] period] * 1e-9)}]
    if {abs($rate / $expected - 1.0) > 0.01} {
        puts [format "idle-power FAIL cannot run: %s trace %s has clk at %.4g rising edges per second, not %.4g" \
            $state [file tail $vcd] $rate $expected]
        exit 1
    }

    set coverage [expr {double($annotated) / $pin_count}]
    if {$coverage < 0.95} {
        puts [format "idle-power FAIL cannot run: %s activity covers %.1f%% of %d pins and ports (scope %s)" \
            $state [expr {100 * $coverage}] $pin_count $scope]
        exit 1
    }

    sta::redirect_string_begin
    report_power -format json -digits 6
    set groups [json::json2dict [sta::redirect_string_end]]
    set total [dict get $groups Total total]
    set macro [dict get $groups Macro total]
    set pad [dict get $groups Pad total]
    set cells [expr {$total - $macro - $pad}]
    dict set results $state $cells
    puts [format "idle-power   info %-4s %8.3f mW standard cells (sequential %.3f, combinational %.3f, clock %.3f), SRAM macros %.3f mW left out, activity of %.1f%% of the pins and ports from %s" \
        $state [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Sequential total]}] \
        [expr {1e3 * [dict get $groups Combinational total]}] [expr {1e3 * [dict get $groups Clock total]}] \
        [expr {1e3 * $macro}] [expr {100 * $coverage}] [file tail $vcd]]
}

# Result
set full [dict get $results full]
set idle [dict get $results idle]
if {$full <= 0} {
    puts "idle-power FAIL cannot run: no full-load power"
    exit 1
}
set ratio [expr {$idle / $full}]
set passed [expr {$ratio <= $limit}]
puts [format "idle-power %s idle %.3f mW is %.1f%% of full load %.3f mW, standard cells at the %s corner (limit %.0f%%), %s" \
    [expr {$passed ? "PASS" : "FAIL"}] [expr {1e3 * $idle}] [expr {100 * $ratio}] [expr {1e3 * $full}] $corner \
    [expr {100 * $limit}] $parasitics]
exit [expr {$passed ? 0 : 1}]
