# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the partition's supply pins. They are 16 um wide because they also carry the top's north-south current.
# Metal1 rails reach them through narrow via stacks, so that Metal2 and Metal4 keep most tracks under each strap.
# The logic band has no Metal5 straps, because a horizontal strap would block the stacks of the rails beneath it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 16.0 -pitch 60.0 -spacing 14.0 -offset 7.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# SRAM GRID
# The SRAM's VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps cross them and join TopMetal1 above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -spacing 6.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
