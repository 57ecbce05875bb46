# CLOCK ARRIVAL AT EVERY SINK
# One corner and one mode a session. Writes the rising-edge arrival of the clock at each
# register clock pin and each SRAM clock pin, and the worse of its rise and fall slews.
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
puts $output "pin\tkind\tarrival_ns\tslew_ns"

proc pin_time {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return none
    }
    return $value
}

proc write_sink {pin kind} {
    set arrival [pin_time $pin arrival_max_rise]
    set rise [pin_time $pin slew_max_rise]
    set fall [pin_time $pin slew_max_fall]
    if {$rise eq "none" || $fall eq "none"} {
        set slew none
    } else {
        set slew [expr {max($rise, $fall)}]
    }
    puts $::output "[get_full_name $pin]\t$kind\t$arrival\t$slew"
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

# READ REGISTERS
# The registers whose D input an SRAM output pin reaches through buffers and inverters
# alone are written as read=<the SRAM's read clock pin>=<kind>, so that the check can hold
# each read's lead plus lag to its floor. The read clock pin is A_CLK; the kind is 2P, 1P32
# or 1P16 from the macro's cell name.
set block [ord::get_db_block]
set read_kind {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match *_2P_* $master]} {
        set kind 2P
    } elseif {[string match *_1P_512x32_* $master]} {
        set kind 1P32
    } elseif {[string match *_1P_512x16_* $master]} {
        set kind 1P16
    } else {
        error "no SRAM kind for [$inst getName] ($master)"
    }
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend queue [$iterm getNet]
        }
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            set load_master [[$load getInst] getMaster]
            if {[$load isOutputSignal]} {
                continue
            } elseif {[regexp {^sg13g2_(buf|inv)_} [$load_master getName]]} {
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $seen [$output getNet]] < 0} {
                        lappend seen [$output getNet]
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$load getMTerm] getName] eq "D" && [$load_master findMTerm CLK] ne "NULL"} {
                # A name read from DEF keeps its escapes, which the timer's names drop.
                dict set read_kind "[string map {\\ {}} [[$load getInst] getName]]/CLK" "read=[$inst getName]/A_CLK=$kind"
            }
        }
    }
}

set flop_count 0
set read_count 0
foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[lsearch -exact $macro_pins $name] >= 0} {
        continue
    }
    if {[dict exists $read_kind $name]} {
        write_sink $pin [dict get $read_kind $name]
        incr read_count
    } else {
        write_sink $pin flop
    }
    incr flop_count
}
if {$read_count != [dict size $read_kind]} {
    error "[dict size $read_kind] read registers found, $read_count of them among clk_dsp's registers"
}
close $output
puts "clock $::env(CLOCK): $flop_count register ($read_count read registers) and [llength $macro_pins] SRAM clock pins written to $::env(OUTPUT)"
