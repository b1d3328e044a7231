# Power grid: rails on Metal1, straps on TopMetal1 and TopMetal2, the block's supply pins on TopMetal2

source flow/common.tcl
open_stage 1_floorplan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch_horizontal -offset [expr {$strap_pitch_horizontal / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Line buffer, turned
# Its Metal4 supply pins run east-west, VDD! on the 39 um next to the pin edge and VDDARRAY! on the 73 um behind it.
# TopMetal1 straps 10 um into the macro and every 20 um after, alternating nets, cross both parts in either turn
# clear of their boundaries, and reach the pins by stacked vias.
define_pdn_grid -macro -name line_buffer -cells $line_buffer_master -starts_with POWER -halo 0
add_pdn_stripe -grid line_buffer -layer TopMetal1 -width $strap_width -pitch $tier_strap_pitch -offset $tier_strap_offset
add_pdn_connect -grid line_buffer -layers {Metal4 TopMetal1}
add_pdn_connect -grid line_buffer -layers {TopMetal1 TopMetal2}

# Pair buffer, upright
# Its Metal4 supply pins run north-south. Short Metal5 straps every 22.5 um, alternating nets, put one VDD strap over
# VDD! and two over VDDARRAY! in either row, and join them to the core's TopMetal1 straps.
define_pdn_grid -macro -name pair_buffer -cells $pair_buffer_master -starts_with POWER -halo 0
add_pdn_stripe -grid pair_buffer -layer Metal5 -width 2.0 -pitch 45.0 -offset 15.0
add_pdn_connect -grid pair_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid pair_buffer -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
