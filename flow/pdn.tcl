# rsse power grid

# Connect the supplies
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# TopMetal1 straps run north-south over everything and are the block's supply
# pins. They feed the Metal1 rails through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps run east-west over each macro and meet its Metal4 supply
# stripes. With a 4 um strap of each net every 40 um, a VDD strap always lands
# on the periphery's stripes within 47 um of the pin edge, in R0 and in MX,
# and under a quarter of the Metal5 tracks over a strip goes to the grid.
define_pdn_grid -macro -name sram -grid_over_boundary \
  -cells {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
