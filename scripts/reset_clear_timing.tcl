# RESET CLEARS INTO THE SRAM PINS AND CLOCK-GATE ENABLES
# One corner a session, in func mode, on a routed DEF and that corner's SPEF with the
# committed constraints. Every SRAM input pin and clock-gate input that a path reaches
# through a register's asynchronous clear or preset is written with its worst slack, for
# setup (DELAY max) or hold (DELAY min).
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

# Timing leaves out the arcs from a clear or preset pin to the register's output by default.
set sta_preset_clear_arcs_enabled 1

set async_pins [all_registers -async_pins]
if {[llength $async_pins] == 0} {
    error "no asynchronous clear or preset pins"
}
foreach cell [all_registers -cells] {
    set register([get_full_name $cell]) 1
}

# END PINS
# The non-clock inputs of the SRAM macros and of the clock-gate cells.
proc end_kind {cell} {
    set name [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $name]} {
        return sram
    }
    if {[string match sg13g2_slgcp* $name]} {
        return gate
    }
    return ""
}

set end_pins {}
set counts [dict create sram 0 gate 0]
foreach cell [get_cells *] {
    set kind [end_kind $cell]
    if {$kind eq ""} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set lib_pin [lindex [get_lib_pins -quiet [get_property $cell ref_name]/[get_property $pin lib_pin_name]] 0]
        if {$lib_pin eq "" || [get_property $lib_pin is_register_clock] || [get_property $lib_pin is_clock]} {
            continue
        }
        lappend end_pins $pin
        dict incr counts $kind
    }
}
if {[dict get $counts sram] == 0 || [dict get $counts gate] == 0} {
    error "end pins: $counts"
}

# CONE OF THE CLEARS
# A walk of the netlist from the output of every register whose clear or preset is driven
# by a net (not tied), through combinational cells, to the end pins, so that a pin that the
# timer gives no path fails below.
proc tied {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 1
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 0
        }
    }
    return [expr {[get_ports -quiet -of_objects $net] eq ""}]
}

set queue {}
set driven 0
foreach pin $async_pins {
    if {[tied $pin]} {
        continue
    }
    incr driven
    set cell [get_cells -of_objects $pin]
    if {![info exists visited([get_full_name $cell])]} {
        set visited([get_full_name $cell]) 1
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
}
while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[end_kind $cell] ne ""} {
            set reached([get_full_name $load]) 1
        } elseif {![info exists register($name)] && ![info exists visited($name)]} {
            set visited($name) 1
            lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
}

# WORST PATH TO EACH PIN
set delay $::env(DELAY)
set ends {}
foreach path [find_timing_paths -through $async_pins -to $end_pins -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set through ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[lsearch -exact $async_pins $pin] >= 0} {
            set through [get_full_name $pin]
            break
        }
    }
    set end [get_full_name [get_property $path endpoint]]
    if {![info exists reached($end)]} {
        error "$end has a path through a clear but lies outside the walked cone"
    }
    unset reached($end)
    lappend ends [list [get_property $path slack] $end [get_full_name [get_property $path startpoint]] $through]
}
if {[array size reached] > 0} {
    error "[array size reached] pins reached through a clear have no timed path, first [lindex [array names reached] 0]"
}

set output [open $::env(OUTPUT) w]
puts $output "# mode func corner $::env(CORNER) delay $delay end_pins [llength $end_pins] async_pins\
    [llength $async_pins] driven $driven"
puts $output "slack_ns\tendpoint\tstartpoint\tthrough"
foreach item $ends {
    lassign $item slack end start through
    puts $output [format "%.4f\t%s\t%s\t%s" $slack $end $start $through]
}
close $output
puts "[llength $ends] pins reached through a clear or preset, delay $delay, corner $::env(CORNER)"
