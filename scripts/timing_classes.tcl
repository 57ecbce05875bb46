# FAILING ENDPOINTS
# One mode and one corner a session, on a routed DEF and that corner's SPEF, with the
# committed constraints and their derates. Every endpoint with a negative late check
# (setup, recovery) or early check (hold, removal) is written with its start, the cells at
# both ends and the clock arrival at both ends.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc is_port {pin} {
    return [expr {[get_ports -quiet [get_full_name $pin]] ne ""}]
}

proc pin_cell {pin} {
    if {[is_port $pin]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    return [get_property $cell ref_name]
}

proc pin_arrival {pin property} {
    if {$pin eq "" || [is_port $pin]} {
        return ""
    }
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return [format %.4f $arrival]
}

# The clock pin of the cell at either end of a path. An SRAM pin takes the clock pin of its own port
# (A_ or B_).
proc cell_clock_pin {pin} {
    if {[is_port $pin]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    set port [string index [get_property $pin lib_pin_name] 0]
    set found ""
    foreach candidate [get_pins -of_objects $cell] {
        set lib_pin [get_lib_pins -quiet [get_property $cell ref_name]/[get_property $candidate lib_pin_name]]
        if {$lib_pin eq "" || ![get_property $lib_pin is_register_clock]} {
            continue
        }
        if {$found eq "" || [string index [get_property $candidate lib_pin_name] 0] eq $port} {
            set found $candidate
        }
    }
    return $found
}

set output [open $::env(OUTPUT) w]
puts $output "# mode $::env(MODE) corner $::env(CORNER) period [get_property [get_clocks clk_dsp] period]"
puts $output "check\tslack_ns\tendpoint\tend_cell\tstartpoint\tstart_cell\tstart_arrival_ns\tend_arrival_ns"
# SLACK_LIMIT lists endpoints below a positive slack as well, to plan with.
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]

# The path ends are read out before any arrival is asked for, since a new query frees them.
foreach {delay check} {max late min early} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max $slack_limit -sort_by_slack] {
        lappend ends [list [get_property $path slack] [get_property $path endpoint] [get_property $path startpoint]]
    }
    set capture [expr {$delay eq "max" ? "min" : "max"}]
    foreach item $ends {
        lassign $item slack end start
        puts $output [join [list $check [format %.4f $slack] [get_full_name $end] [pin_cell $end] \
            [get_full_name $start] [pin_cell $start] [pin_arrival [cell_clock_pin $start] arrival_${delay}_rise] \
            [pin_arrival [cell_clock_pin $end] arrival_${capture}_rise]] \t]
    }
    puts "$check: [llength $ends] failing endpoints"
}

# CONVERTER PORTS
# The worst path of each converter port, met or not, with the clock arrival at its register.
# Shift mode keeps only their hold checks.
set port_checks {dac_output min early -to adc_input min early -from}
if {$::env(MODE) eq "func"} {
    lappend port_checks dac_output max late -to adc_input max late -from
}
foreach {name delay check direction} $port_checks {
    if {$name eq "dac_output"} {
        set ports [get_ports {dac_data[*] dac_valid}]
    } else {
        set ports [get_ports {adc_data[*] adc_valid}]
    }
    set path [lindex [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
        error "no timed path $direction $name"
    }
    set item [list [get_property $path slack] [get_property $path endpoint] [get_property $path startpoint]]
    lassign $item slack end start
    set capture [expr {$delay eq "max" ? "min" : "max"}]
    puts $output [join [list ${check}_$name [format %.4f $slack] [get_full_name $end] [pin_cell $end] \
        [get_full_name $start] [pin_cell $start] [pin_arrival [cell_clock_pin $start] arrival_${delay}_rise] \
        [pin_arrival [cell_clock_pin $end] arrival_${capture}_rise]] \t]
}
close $output
