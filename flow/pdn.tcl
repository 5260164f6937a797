# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps directly, and Metal5 straps join the
# TopMetal1 straps across the cell rows. The straps carry the block's supply
# pins, and TopMetal2 stays free for the chip.
# Each Metal5 strap lies halfway between two rails and is 1.0 um wide. A strap
# over a rail, or one of 1.6 um or more, blocks the stacked vias from the rails
# beside it to TopMetal1, which left those rails unconnected. Joining the rails
# to Metal5 instead draws a via array along the whole strap, which walls off
# Metal2 to Metal4. The straps end at the core, so that only TopMetal1 carries
# the supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.0 -pitch 75.6 -offset 20.29 -spacing 36.8
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supplies are upright Metal4 pins, so Metal5 straps cross them.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -halo 2.0 -grid_over_boundary \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 18.9 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
