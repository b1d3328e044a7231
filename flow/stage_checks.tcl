# Checks on a stage's database: constraints, macros and supplies
# The stage comes from the environment (FLOW_STAGE). A name in the constraints that matches nothing stops the run
# where it is read, so the step's command line makes such messages fatal.

source flow/common.tcl
set stage $::env(FLOW_STAGE)
open_stage $stage
set block [ord::get_db_block]
set failures {}

# Constraints
if {![check_setup -verbose]} {
    lappend failures "constraints: check_setup reports unconstrained endpoints, missing port delays, unclocked registers or loops"
}

# Macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    set master [$inst getMaster]
    set orientation [$inst getOrient]
    if {$orientation in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
        lappend failures "macro $name is turned, which its master does not allow"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies of every cell
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}

# Vias from the grid onto each macro supply pin
foreach net_name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
            set reached 0
            foreach shape [$iterm getGeometries] {
                set rect [lindex $shape 1]
                foreach box $vias {
                    lassign $box x1 y1 x2 y2
                    if {$x1 < [$rect xMax] && [$rect xMin] < $x2 && $y1 < [$rect yMax] && [$rect yMin] < $y2} {
                        incr reached
                        break
                    }
                }
            }
            if {!$reached} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
            }
        }
    }
}
# Before legalization cells stand off the rails, so the grid alone is checked
set grid_check [expr {$stage in {1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch} ? "-floorplanning" : ""}]
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name {*}$grid_check} message]} {
        lappend failures "grid $net_name: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "stage checks of $stage: [llength $failures] failures"
    exit 1
}
puts "stage checks of $stage: constraints, [llength $macros] macros and supplies pass"
