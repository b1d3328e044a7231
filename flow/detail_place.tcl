# Detailed placement after the stitch

source flow/common.tcl
open_stage 5_scan_stitch

# Channel density limits
# The legalizer takes a partial blockage for a full one and would empty the channels. Global placement has kept
# their limits, so they are lifted here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Legal places come first, so that the repair below sees the wires that the legalizer leaves.
detailed_placement

# The chains' new loads and the scan port buffers
estimate_parasitics -placement
repair_design

# Setup repair of the placed netlist
# Long nets between the band and the channel mouths get sized and buffered here, ahead of the clock tree.
repair_timing -setup -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_stage 6_detail_place
