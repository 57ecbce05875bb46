source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scenes.tcl]
eval $::env(LAYOUT_PRESETS)
define_scenes $repair_modes $repair_corners
set_routing_layers -signal $signal_layers -clock $signal_layers

# FILL
# Fill cells go in before the detailed route, which then routes around them. Decap cells
# are left out, because they break the kit's Metal1 spacing rule beside some neighbours.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTING
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    error "detailed routing left $violations violations, listed in $::env(REPORT_DIR)/route_drc.rpt"
}

# ANTENNA MARGIN
# The detailed router cures antennas with bridges only up to the limit, so cured nets can
# end just under it. Every net above the margin is repaired again on its detailed wires,
# and the changed nets are routed once more.
repair_antennas $antenna_diode -ratio_margin $antenna_route_margin
check_placement -verbose
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    error "detailed routing after the antenna repair left $violations violations, listed in $::env(REPORT_DIR)/route_drc.rpt"
}
check_antennas -report_file $::env(REPORT_DIR)/antenna_margin.rpt
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

