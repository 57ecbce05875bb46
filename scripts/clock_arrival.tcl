# CLOCK ARRIVAL AT EVERY SINK
# One corner and one mode a session. Writes the rising-edge arrival of the clock at each
# register clock pin and each SRAM clock pin.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The routed design brings its extracted SPEF. An estimate from placement is taken only
# where it is asked for by name, so that a missing SPEF never passes unseen.
if {$::env(PARASITICS) eq "placement"} {
    source $::env(RC_SCRIPT)
    estimate_parasitics -placement
} else {
    read_spef $::env(PARASITICS)
}

# The limits of the specification count without the on-chip variation derate. The arrivals
# are read from the timing graph, which a first timing report builds.
unset_timing_derate
report_worst_slack -max -digits 3

# SINKS
set clock [get_clocks $::env(CLOCK)]
set output [open $::env(OUTPUT) w]
puts $output "# corner $::env(CORNER) mode $::env(MODE) parasitics $::env(PARASITICS)"
puts $output "pin\tkind\tarrival_ns"

proc write_sink {pin kind} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        set arrival none
    }
    puts $::output "[get_full_name $pin]\t$kind\t$arrival"
}

# Every SRAM register clock pin is listed, clocked or not, so that an SRAM that the clock
# misses shows up as a sink without an arrival.
set macro_pins {}
foreach cell [get_cells *] {
    if {![get_property [get_property $cell liberty_cell] is_memory]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        set port [get_lib_pins -quiet [get_property [get_property $cell liberty_cell] name]/[get_property $pin lib_pin_name]]
        if {$port ne "" && [get_property $port is_register_clock]} {
            lappend macro_pins [get_full_name $pin]
            write_sink $pin macro
        }
    }
}

set flop_count 0
foreach pin [all_registers -clock $clock -clock_pins] {
    if {[lsearch -exact $macro_pins [get_full_name $pin]] >= 0} {
        continue
    }
    write_sink $pin flop
    incr flop_count
}
close $output
puts "clock $::env(CLOCK): $flop_count register and [llength $macro_pins] SRAM clock pins written to $::env(OUTPUT)"
