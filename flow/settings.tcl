# Flow settings, read by the stage scripts and the floorplan check

# Views as sign-off reads them: the platform's where it has them, else the kit's
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $kit_dir/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $platform_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
set slow_liberty [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
set fast_liberty [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]
set timing_corners {slow fast}

# Paths
set synth_netlist build/synth/dbf_synth.v
set flow_dir build/flow
set layout_sdc flow/layout.sdc
set thread_count 8

# Outline
# Standard cells fill this share of the core left outside the macros.
set target_utilization 0.46
# The synthesized netlist lacks the tie cells, port buffers, repair, clock tree and hold cells still to come.
set layout_growth 1.10
set utilization_tolerance 0.04
set aspect_ratio 1.4
set core_margin 10.0
set site_name CoreSite

# Macro keep-outs
set halo_back 10.0
set halo_pins 2.0

# Line-buffer tier, west to east: chroma 12 13, luma 24 25, 26 27, 28 29, 30 31, chroma 14 15.
# Each pair is {west macro, east macro} by g_row index; the west one is turned R90 (pins east), the east one MXR90
# (pins west), so that each bit's pins of the two macros stand at the same height across the channel.
set line_buffer_master RM_IHPSG13_1P_256x64_c2_bm_bist
set line_buffer_pattern {u_lb_ram.g_row\[%d\].u_sram}
set line_buffer_pairs {{8 9} {0 1} {2 3} {4 5} {6 7} {10 11}}

# A turned line-buffer macro's pin edge stands this far past a Metal2 track (pitch 0.48 um), so that the next
# track outside lies 0.36 um from the edge and a 0.2 um wire there keeps the 0.21 um spacing to the pins.
set track_pitch 0.48
set pin_track_offset 0.12

# Nets through one channel mouth
# Two macros' 32-bit read and write beats, address, three enables, two mask drivers, clock, reset, scan in, out and enable.
set line_buffer_mouth_nets [expr {2 * (32 + 32) + 8 + 3 + 2 + 1 + 1 + 3}]

# Pair buffer, south-west: {lower row west, lower row east, upper row west, upper row east} by g_bank index
set pair_buffer_master RM_IHPSG13_2P_256x32_c2_bm_bist
set pair_buffer_pattern {u_pb_ram.g_bank\[%d\].u_sram}
set pair_buffer_banks {0 2 1 3}

# Nets through the pair buffer's channel at its east mouth, where it is busiest
# Read beats, addresses and enables of all four banks (the global route found about 210 nets at a mouth sized
# for the 150 that cross the corridor), and 16 for the hold cells and read-data buffers that the repair puts at
# the mouth: with the slow and fast corners' own wire capacitance, 176 overflowed 10 tracks there (runs/route-2.rst).
set pair_buffer_channel_nets [expr {4 * 32 + 4 * 8 + 4 * 4 + 16}]

# The ingress writer sits at the channel's west mouth, about 1,000 cells at 60% density.
set ingress_width 150.0
# The corridor carries the trunk and the wires between the channel and the band: 30 and 40 um overflowed, and
# 50 um left 3 tracks where it meets the upper row (runs/route-4.rst).
set clock_corridor 57.6

# Power grid
# TopMetal1 straps alternate VDD and VSS, so every row piece wider than one pitch and a strap meets both nets.
set strap_width 2.2
set strap_pitch 50.0
set tier_strap_pitch 40.0
set tier_strap_offset 10.0
set strap_pitch_horizontal 75.6

# Routing
# Adjustments leave room for pin access on Metal2 and Metal3, as judged at global route. The larger values of
# 0.65 and 0.5 overflowed 12,074 edges after the clock tree (runs/route-1.rst).
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set layer_adjustment {Metal2 0.2 Metal3 0.1 Metal4 0.0 Metal5 0.0}
# The last few overflowing edges clear with more rounds than the router's default of 50.
set congestion_iterations 300
set vertical_layers {Metal2 Metal4}
set horizontal_layers {Metal3 Metal5}
# Channels are sized as if pin access beside the macros took these shares of the tracks, more than the global
# route's adjustments above, because the macros' pins and the capture cells crowd them.
set channel_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Channels keep a tenth of their tracks for their own cells' pins.
set channel_reserve 1.1
set channel_max_density 50

# Pins
set pin_layer_side Metal3
set pin_layer_south Metal2
set pin_pitch_side 1.26
set pin_pitch_south 0.96
set west_pins {in_valid in_ready in_data in_credit}
set east_pins {out_valid out_ready out_data out_x out_y out_comp out_field out_pic}
set south_pins {rst_n reg_clk reg_rst_n test_mode scan_en scan_in scan_out reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata reg_irq}
set clock_pin clk

# Placement
# At 0.50 the global route kept a track of overflow beside a line-buffer macro (runs/route-4.rst).
set place_density 0.48
# Capture of SRAM read data: gates between pin and flop, and the reach of the region around the east mouth
set capture_depth 3
set capture_reach 200.0
set capture_clearance 15.0

# Scan
set scan_chain_count 8
set scan_balance 0.05
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set lockup_master sg13g2_dllrq_1
set scan_buffer sg13g2_buf_2
set reset_ports {rst_n reg_rst_n}
set scan_clock clk
set scan_tail_clock reg_clk

# Clock tree
# The trunk runs from the south pin up the pair buffer's corridor and on to the branch point, one buffer per step.
# Buffers 700 um apart on Metal4 and Metal5: at 350 um on Metal2 and Metal3 the trunk took 0.97 ns to the branch
# point, most of it in the buffers' own delay (runs/clock-1.rst).
set trunk_buffer sg13g2_buf_16
set trunk_step 700.0
set clock_layers Metal4-Metal5
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_max_skew 0.25
set root_gate u_datapath_gate.u_cell
# The cells' fanout limit is 8; leaves of six leave room for two more flip-flops per leaf.
set leaf_size 6

# Wire parasitics by corner
# Sign-off extracts with the kit's rules and takes the capacitance 12% higher at the slow corner and 12% lower at
# the fast one. The flow's estimates and extractions do the same.
set wire_capacitance_scale {slow 1.12 fast 0.88}

# Hold and setup margins
# The SRAMs' data, mask and address pins ask for long hold times, and a small margin covers extraction.
# Routed repair aims 0.15 ns past the sign-off's aim of +0.05 ns, for the late changes to come.
set hold_margin 0.05
set routed_setup_margin 0.15
# Loads and slews keep 15% from their limits for the same reason (signoff-1: 336 fF where the limit is 300).
set routed_load_margin 15
set shift_sdc constraints/shift.sdc
# Chain outputs whose hold in shift mode is short get delay cells, the shortest ones, because the functional mode
# bounds the same paths from above. Sign-off passed every chain output but chain 4's with no delay cell at all.
set scan_out_delay_cell sg13g2_dlygate4sd1_1
set scan_out_hold_margin 0.3
set scan_out_delay_limit 12

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Fill
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Clock leaves that later changes may join
set spare_leaf_units {u_regs u_sched u_ingress}
set spare_leaf_limit 6
