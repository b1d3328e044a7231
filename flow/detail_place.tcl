# Detailed placement after the stitch

source flow/common.tcl
open_stage 5_scan_stitch

# The chains' new loads and the scan port buffers
estimate_parasitics -placement
repair_design

# Channel density limits
# The legalizer takes a partial blockage for a full one and would empty the channels. Global placement has kept
# their limits, so they are lifted here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_stage 6_detail_place
