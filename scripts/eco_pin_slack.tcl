# SLACK AT THE SRAM ENABLES
# One corner a session, in the functional mode, on the routed DEF and the corner's SPEF,
# with the sign-off constraints and their derates.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::env(MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

set output [open $::env(OUTPUT) w]
puts $output "pin\tcorner\tsetup_ns\thold_ns"
foreach pin $::env(PINS) {
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
        error "no timed path ends at $pin"
    }
    puts $output [format "%s\t%s\t%.3f\t%.3f" $pin $::env(CORNER) $setup $hold]
}
close $output
