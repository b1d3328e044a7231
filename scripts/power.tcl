# Idle standard-cell power against full load, from gate-level activity
# Holds the specification's limit: idle standard-cell power (cores idle over 1,000 cycles) at most 15% of full
# load. The SRAM macros are left out of both figures. Inputs: CHECK_DEF, CHECK_SPEF (empty: placement
# estimate), POWER_FULL_VCD and POWER_IDLE_VCD with their scopes, POWER_LIMIT.

source flow/settings.tcl
source scripts/corner_libraries.tcl
set limit [expr {[info exists ::env(POWER_LIMIT)] ? $::env(POWER_LIMIT) : 0.15}]
set corner typical
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set states [list full $::env(POWER_FULL_VCD) $::env(POWER_FULL_SCOPE) idle $::env(POWER_IDLE_VCD) $::env(POWER_IDLE_SCOPE)]
require_file idle-power $::env(CHECK_DEF)
foreach {state vcd scope} $states {
    require_file idle-power $vcd
}
package require json

# Design at the typical corner
foreach file $lef_files {
    read_lef $file
}
foreach file [dict get $corner_liberty $corner] {
    read_liberty $file
}
read_def $::env(CHECK_DEF)
read_sdc constraints/func.sdc

if {$spef ne ""} {
    require_file idle-power $spef
    read_spef $spef
    set parasitics "extracted parasitics [file tail $spef]"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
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
