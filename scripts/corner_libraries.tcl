# Liberty views by corner and the steps shared by the checks that read the layout, after flow/settings.tcl

# The typical views lie beside the flow's slow ones and differ only in the corner's name.
set corner_liberty [dict create \
    slow $slow_liberty \
    typical [lmap file $slow_liberty { string map {_slow_1p08V_125C.lib _typ_1p20V_25C.lib} $file }] \
    fast $fast_liberty]

# A check that cannot read its input fails
proc require_file {check path} {
    if {$path eq "" || ![file readable $path]} {
        puts "$check FAIL cannot run: no readable file '$path'"
        exit 1
    }
}

# Layout at one corner, timed with propagated clocks
proc read_layout {corner def} {
    foreach file $::lef_files {
        read_lef $file
    }
    foreach file [dict get $::corner_liberty $corner] {
        read_liberty $file
    }
    read_def $def
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
}

# Parasitics from a SPEF, or estimated from placement without one
# A SPEF of another layout leaves drivers without parasitics, so more than a few of them stop the check.
proc read_parasitics {check spef} {
    if {$spef eq ""} {
        uplevel #0 [list source $::platform_dir/setRC.tcl]
        estimate_parasitics -placement
        return "parasitics estimated from placement"
    }
    require_file $check $spef
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation match partial]} {
        puts $annotation
        puts "$check FAIL cannot run: no parasitic annotation read for [file tail $spef]"
        exit 1
    }
    set nets [llength [get_nets -hierarchical *]]
    puts "$check info [file tail $spef]: $unannotated of $nets drivers unannotated, $partial partially"
    if {$unannotated + $partial > 0.01 * $nets} {
        puts "$check FAIL cannot run: [file tail $spef] leaves [expr {$unannotated + $partial}] of $nets drivers without parasitics"
        exit 1
    }
    return "parasitics [file tail $spef]"
}
