source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scenes.tcl]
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
# Extraction drops the router's patches, so the layout is written first. The netlist leaves
# the fill cells out.
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells $fill_cells $final/final.v

# PARASITICS
# The kit's extraction rules are nominal. The slow and fast corners scale every capacitance
# by the spread of the kit's maximum and minimum rule sets.
define_scenes $final_modes $final_corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/nominal.spef
set file [open $final/nominal.spef]
set nominal [read $file]
close $file
foreach corner $final_corners {
    set scale [dict get $spef_capacitance_scale $corner]
    if {[regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled] != 1} {
        error "the extracted SPEF has no capacitance unit of 1 PF"
    }
    set file [open $final/$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    foreach mode $final_modes {
        read_spef -corner ${mode}_$corner $final/$corner.spef
    }
}
file delete $final/nominal.spef

# REPORTS
clock_summary final {clk_dsp clk_cfg}
timing_summary final
report_design_area
