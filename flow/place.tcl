source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC)

# GLOBAL PLACEMENT
# The target density sits a margin above the cells' share of the rows left free by the
# macros and keep-outs, so that the logic spreads over the band with room for repair.
set free_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
        set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set free_area [expr {$free_area - double($dx) * $dy}]
        }
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set density [expr {min(0.9, $cell_area / $free_area + $density_margin)}]
puts [format "placement: cells fill %.1f%% of the free rows, target density %.2f" \
    [expr {100 * $cell_area / $free_area}] $density]

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
global_placement -timing_driven -density $density
source [file join [file dirname [info script]] read_registers.tcl]

# CLONES
source [file join [file dirname [info script]] clone_registers.tcl]

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

source [file join [file dirname [info script]] clock_gates.tcl]

# SPARES
source [file join [file dirname [info script]] spares.tcl]
write_db [file join [file dirname $::env(OUTPUT_DB)] global_place.odb]

# REPAIR
# Setup is repaired on the placed wires as well, with ideal clocks, so that the register
# ranks of each pipeline enter the tree stage balanced. Without it the placement alone left
# one tap of the filter's second stage 0.45 ns behind the others and the stage spread at
# 1.56 ns against its limit of 1.429 ns.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

source [file join [file dirname [info script]] check_macros.tcl]
source [file join [file dirname [info script]] check_supply.tcl]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# REPORTS
# Slow corner with scan flops, the constraints' derates and uncertainties, and wires
# estimated from the placement.
estimate_parasitics -placement
set report $::env(REPORT_DIR)
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $report/place_slack.rpt
report_tns -max -digits 3 >> $report/place_slack.rpt
report_worst_slack -min -digits 3 >> $report/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $report/place_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end > $report/place_ends.rpt
