# Global placement, port buffers and electrical repair

source flow/common.tcl
source flow/place_procs.tcl
open_stage 3_scan_swap

# Tie cells
# Each tied pin gets a tie cell of its own, placed next to it, so that no tie net spans a macro.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Capture of the pair buffer's read data
# SRAM data arrives 5.4 ns into the 7.4 ns cycle, so the flops that capture it, and the gates before them, are
# held near the channel's east mouth instead of being drawn off by their readers.
fence_pair_buffer_capture

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
buffer_ports
repair_design

report_design_area
save_stage 4_global_place
