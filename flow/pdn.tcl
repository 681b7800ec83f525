# Power grid: Metal1 rails, and TopMetal1 stripes that are also the block's
# supply pins and reach the SRAMs' Metal4 supply pins through Metal5.
# TopMetal2 is left to the chip.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid. The banks stand upright, so their Metal4 supply pins (VDD!,
# VDDARRAY!, VSS!) run east and west, and the TopMetal1 stripes cross them.
# Vias from Metal4 straight to TopMetal1 leave Metal5 over the banks to the
# signals that cross the columns.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE -halo 2.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
