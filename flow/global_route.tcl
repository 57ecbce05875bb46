source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scenes.tcl]
eval $::env(LAYOUT_PRESETS)
define_scenes $repair_modes $repair_corners

# GLOBAL ROUTING
# The global routes leave most room on Metal2 and Metal3, where pin access crowds the
# detailed router, which then finishes in a fraction of the time. The route is judged
# against the real tracks: a few gcell edges may end one track over the adjusted
# capacity with free tracks left (run r15), which the log counts and the detailed
# router clears.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
estimate_parasitics -global_routing
timing_summary global_route_first

# SRAM CLOCKS
# The SRAM clock leads and the read register lags came out up to 0.1 ns away from the
# tree's estimate on placement wires once routed (run r15), which the skew limit and the
# read paths cannot spare. Both are set again on the global routes, which came within
# 0.04 ns of the routed leads. A leaf moved to another net keeps its old route until the
# incremental route ends, so the first round may move leaves and the second, on the new
# routes, only resizes them.
set sram_clock_lead_ranges $sram_clock_lead_route
set scene func_slow
set sram_clock_wires -global_routing
foreach sram_clock_moves {1 0} {
    global_route -start_incremental
    source [file join [file dirname [info script]] sram_clocks.tcl]
    if {$sram_clock_moves} {
        global_route -end_incremental
    }
}
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $sram_hold_uncertainty
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in on the global routes. The detailed router mends what is left with bridges.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
write_db $::env(OUTPUT_DB)

# REPORTS
estimate_parasitics -global_routing
clock_summary global_route {clk_dsp clk_cfg}
timing_summary global_route
report_design_area
