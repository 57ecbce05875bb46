# STAGE REPORTS
proc scene_names {} {
    return [lmap scene [get_scenes *] {get_name $scene}]
}

proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join $lines \n]
    close $file
}

# Worst and total slack of setup and hold in every scene, and the worst paths behind them.
proc timing_summary {stage} {
    set lines {}
    foreach scene [scene_names] {
        set line [format "timing %s %-11s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        puts $line
        lappend lines $line
    }
    set report $::env(REPORT_DIR)/$stage
    write_lines ${report}_slack.rpt $lines
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > ${report}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > ${report}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report}_limits.rpt
}

# Clock arrival at every sink, midway between its early and late arrival, as the mean-arrival
# port budgets take it. Registers and SRAM clock pins are listed apart, so that the SRAM lead
# over the register mean shows.
proc clock_arrival {clock pin scene} {
    set head "([get_name [get_clocks $clock]] ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2}]
}

proc sink_arrivals {clock scene} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set time [clock_arrival $clock $pin $scene]
        if {[[[$::block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            dict set macros [get_full_name $pin] $time
        } else {
            dict set registers [get_full_name $pin] $time
        }
    }
    return [list $registers $macros]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_summary {stage clocks} {
    set lines {}
    foreach scene [scene_names] {
        if {[llength [get_scenes *]] > 1 && ![string match "func_*" $scene]} {
            continue
        }
        foreach clock $clocks {
            lassign [sink_arrivals $clock $scene] registers macros
            set times [dict values $registers]
            set all [concat $times [dict values $macros]]
            set register_mean [mean $times]
            set line [format "clock %s %-11s %-8s %4d registers: insertion mean %.3f min %.3f max %.3f, skew %.3f over registers, %.3f over all sinks" \
                $stage $scene $clock [llength $times] $register_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
                [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
            puts $line
            lappend lines $line
            dict for {pin time} $macros {
                lappend lines [format "    %-48s %.3f, %.3f before the register mean" $pin $time [expr {$register_mean - $time}]]
            }
        }
    }
    write_lines $::env(REPORT_DIR)/${stage}_clocks.rpt $lines
}
