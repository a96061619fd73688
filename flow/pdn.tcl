# Power grid: Metal1 rails, horizontal Metal5 straps over the SRAMs, TopMetal1 straps as block pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 4.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# The SRAMs' Metal4 supply pins run north to south, and VDDARRAY! covers only the 19 um at the
# macro's far edge, so the Metal5 straps are 15.12 um apart and every pin meets one. Metal5 straps
# across the cells as well, parallel to the Metal1 rails, stop the grid builder's channel repair
# (PDN-0179), so the cells take their supply from TopMetal1 alone.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.8 -pitch 15.12 -offset 4.0 -spacing 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
