source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set final $::env(FINAL_DIR)

# CHECKS
global_connect
check_placement -verbose
source [file join [file dirname [info script]] check_supply.tcl]
check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt
set antenna_violations [ant::antenna_violation_count]
detailed_route -check_only -output_drc $::env(REPORT_DIR)/final_drc.rpt
set route_violations [detailed_route_num_drvs]
puts "final checks: $antenna_violations antenna violations, $route_violations routing violations"
if {$antenna_violations || $route_violations} {
    error "the routed design breaks antenna or routing rules"
}

# DATABASE, DEF AND NETLIST
# The netlist leaves the fill cells out.
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells $fill_cells $final/final.v

# REPORTS
report_design_area
