# Power grid

# Connect cells and SRAMs to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid with the block's supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps across each SRAM's Metal4 supply pins
# The stock grid never reaches the SRAM pins, which run upright on Metal4 under the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
