# Power grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps as supply pins
read_db $env(FLOW_OUT)/2_scan_swap.odb
source flow/views_liberty.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's pins, so the chip's TopMetal2 grid can land
# on them anywhere. Each net has a strap every 50.4 um, which keeps a rail no
# further than 25 um from a stack of vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -spacing 22.0 -pitch 50.4 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supplies are upright Metal4 bars: VDD! over the lowest 47 um of
# the periphery, VDDARRAY! over the array, VSS! full height. Metal5 straps
# every 20 um cross both parts and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on the grid
source flow/supply_check.tcl
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(FLOW_OUT)/2_pdn.odb
write_def $env(FLOW_OUT)/2_pdn.def
