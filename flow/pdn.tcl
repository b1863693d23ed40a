# Power grid of trevally_tfm

# Supply connections
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails and vertical TopMetal1 straps, which are the block's supply pins. TopMetal2
# belongs to the chip, so nothing goes there. Horizontal Metal5 straps over the cells stop
# pdngen with PDN-0179, because it finds the rails between them unconnected, so over the cells
# the rails go straight up to TopMetal1.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# Each macro's supply pins run upright on Metal4 and the stock grid never reaches them. Metal5
# straps every 36 um cross every pin, including the periphery VDD! stubs, which are 39 to 47 um tall.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 36.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
