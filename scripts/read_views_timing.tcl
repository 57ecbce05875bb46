# REPORT
# Detail lines first, then the faults of each item, then one PASS or FAIL line per item,
# labelled with the session's mode and corner.
set details {}
set results {}

proc result {item pass figure {faults {}}} {
    lappend ::results [list $item $pass $figure $faults]
}

proc finish {} {
    set lines $::details
    foreach entry $::results {
        lassign $entry item pass figure faults
        if {[llength $faults]} {
            lappend lines "$item faults:"
            foreach fault [lrange $faults 0 39] {
                lappend lines "  $fault"
            }
            if {[llength $faults] > 40} {
                lappend lines "  and [expr {[llength $faults] - 40}] more"
            }
        }
    }
    lappend lines ""
    set failed 0
    foreach entry $::results {
        lassign $entry item pass figure
        lappend lines [format "%s %-24s %s" [expr {$pass ? "PASS" : "FAIL"}] "$item $::session" $figure]
        if {!$pass} {
            set failed 1
        }
    }
    set file [open $::env(REPORT) w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    exit $failed
}

proc check_files {files} {
    set missing {}
    foreach file $files {
        if {![file readable $file]} {
            lappend missing "$file is missing"
        }
    }
    if {[llength $missing]} {
        result views 0 "[llength $missing] files missing" $missing
        finish
    }
}

# Warnings and errors in a command's output.
proc messages {text} {
    set found {}
    foreach line [split $text \n] {
        if {[regexp {WARNING|ERROR|Warning|Error|not found} $line]} {
            lappend found [string trim $line]
        }
    }
    return $found
}

# PORT GROUPS
# A port group is a bus or single port, timed against one clock: inputs to the registers of
# that clock, and that clock's registers to outputs. The flat block and the timing model are
# both read by these procs, so that their figures compare group by group.
proc port_family {name} {
    regsub {\[[0-9]+\]$} $name "" family
    return $family
}

proc clock_source_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend names [get_full_name $source]
        }
    }
    return $names
}

# Ports by family and direction, without the clock sources.
proc port_families {} {
    set sources [clock_source_ports]
    set families {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $sources} {
            continue
        }
        dict lappend families [list [get_property $port direction] [port_family $name]] $name
    }
    return $families
}

# Worst slack, startpoint and endpoint of the paths between two sets, or nothing.
proc worst_path {from to check} {
    set worst {}
    foreach end [find_timing_paths -from $from -to $to -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# One row for each group and check: from, to, check, slack (or none), startpoint, endpoint.
proc port_groups {} {
    set rows {}
    dict for {key names} [port_families] {
        lassign $key direction family
        set ports [get_ports $names]
        foreach clock [all_clocks] {
            set clock_name [get_name $clock]
            if {$direction eq "input"} {
                set ends [list $family $clock_name $ports $clock]
            } elseif {$direction eq "output"} {
                set ends [list $clock_name $family $clock $ports]
            } else {
                continue
            }
            lassign $ends from_name to_name from to
            foreach {check side} {setup max hold min} {
                set worst [worst_path $from $to $side]
                if {![llength $worst]} {
                    set worst {none - -}
                }
                lappend rows [list $from_name $to_name $check {*}$worst]
            }
        }
    }
    return $rows
}

# Rising early and late clock arrival at a pin, for the clock given.
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 5 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}
