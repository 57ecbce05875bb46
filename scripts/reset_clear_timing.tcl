# RESET CLEARS INTO THE SRAM PINS
# One corner a session, in func mode, on a routed DEF and that corner's SPEF with the
# committed constraints. Every SRAM input pin that a path reaches through a register's
# asynchronous clear or preset is written with its worst slack, for setup (DELAY max) or
# hold (DELAY min).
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

# SRAM INPUT PINS
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 6} {
    error "[llength $macros] SRAM macros, 6 expected"
}
set sram_pins {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set lib_pin [get_lib_pins -quiet [get_property $macro ref_name]/[get_property $pin lib_pin_name]]
        if {$lib_pin eq "" || [get_property $lib_pin is_register_clock]} {
            continue
        }
        lappend sram_pins $pin
    }
}

# WORST PATH TO EACH PIN
set delay $::env(DELAY)
set ends {}
foreach path [find_timing_paths -through $async_pins -to $sram_pins -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set through ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[lsearch -exact $async_pins $pin] >= 0} {
            set through [get_full_name $pin]
            break
        }
    }
    lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] $through]
}

set output [open $::env(OUTPUT) w]
puts $output "# mode func corner $::env(CORNER) delay $delay sram_pins [llength $sram_pins] async_pins [llength $async_pins]"
puts $output "slack_ns\tendpoint\tstartpoint\tthrough"
foreach item $ends {
    lassign $item slack end start through
    puts $output [format "%.4f\t%s\t%s\t%s" $slack $end $start $through]
}
close $output
puts "[llength $ends] SRAM pins reached through a clear or preset, delay $delay, corner $::env(CORNER)"
