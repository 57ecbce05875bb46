# HOLD-OFF DELAY
# The fixed delay d of the reset hold-off bound 2Tc + d < 11T (interface note, section
# Resets), at one corner on the routed DEF and its SPEF with the committed constraints:
# d_clear from the DSP reset synchronizer through the acknowledge's clear to the clk_cfg
# synchronizer's setup, d_request from the request level to the clk_dsp synchronizer's
# setup, and the spread of clk_dsp arrivals at the flops that count the edges.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::env(MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

# The clear's path runs through the acknowledge's RESET_B to Q arc, which timing leaves out
# by default.
set sta_preset_clear_arcs_enabled 1

# Both paths are bounded by set_max_delay of one clk_dsp period with the clock latency
# left out, so the path delay with the capturing flop's setup is that bound less the slack.
proc path_delay {from through to} {
    set options [list -from $from -to $to -path_delay max -unconstrained -group_path_count 1]
    if {$through ne ""} {
        lappend options -through $through
    }
    set path [lindex [find_timing_paths {*}$options] 0]
    if {$path eq ""} {
        error "no path from [get_full_name $from] to [get_full_name $to]"
    }
    return [expr {[get_property [get_clocks clk_dsp] period] - [get_property $path slack]}]
}

proc one_pin {pattern} {
    set pins [get_pins -hierarchical $pattern]
    if {[llength $pins] != 1} {
        error "[llength $pins] pins match $pattern"
    }
    return $pins
}

set reset_flop [one_pin {u_reset_dsp.u_synchronizer.settled*/CLK}]
set d_clear [path_delay $reset_flop [one_pin {u_register_bank.acknowledge*/Q}] \
    [one_pin {u_register_port.u_acknowledge_sync.metastable*/D}]]
set d_request [path_delay [one_pin {u_register_port.request_level*/CLK}] "" \
    [one_pin {u_register_bank.u_request_sync.metastable*/D}]]

set arrivals {}
foreach pin [concat $reset_flop [get_pins -hierarchical {u_register_bank.u_request_sync.*/CLK}] \
        [get_pins -hierarchical {u_register_bank.startup_count*/CLK}]] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "FIGURE d_clear_ns %.3f" $d_clear]
puts [format "FIGURE d_request_ns %.3f" $d_request]
puts [format "FIGURE counting_flop_spread_ns %.3f" $spread]
puts [format "FIGURE holdoff_d_ns %.3f" [expr {$d_clear + $d_request + $spread}]]
