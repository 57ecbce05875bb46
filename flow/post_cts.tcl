source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scenes.tcl]
eval $::env(LAYOUT_PRESETS)
define_scenes $repair_modes $repair_corners
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement
timing_summary tree

# SETUP AND LIMITS
repair_design
repair_timing -setup -setup_margin $setup_margin

# HOLD
# Both corners and both modes are repaired together, so that the scan shift paths are padded
# too.
repair_hold $hold_margin $sram_hold_uncertainty

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(OUTPUT_DB)

# REPORTS
estimate_parasitics -placement
clock_summary post_cts {clk_dsp clk_cfg}
timing_summary post_cts
report_design_area
