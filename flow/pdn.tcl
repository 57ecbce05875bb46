# SUPPLY NETS
# The SRAM periphery (VDD!) and array (VDDARRAY!) both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the block's supply pins, where the chip's TopMetal2 straps land.
# TopMetal2 belongs to the chip and gets no shape here. The Metal1 rails join TopMetal1
# where they cross it, and the Metal5 straps tie the TopMetal1 straps together. Each Metal5
# strap lies midway between two rails (a 9-row spacing in a 20-row pitch), so that no rail
# below it loses its via stack to TopMetal1. The straps are not joined to the rails along
# their length: such a via row would wall off Metal2 to Metal4 across the whole core.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 75.6 -spacing 32.02 -offset 24.57
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 78.72 -offset 19.68
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, VDD! only over the pin-side quarter of the
# macro. Metal5 straps at a fine pitch cross every pin several times and meet the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
