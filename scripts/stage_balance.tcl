foreach name {INPUT_DB SLOW_LIBS SDC RC_SCRIPT REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}

# SLOW CORNER
# The constraints of the functional mode bring the derates. A placed design is timed with
# ideal clocks and placement parasitics, a routed one with its SPEF and propagated clocks.
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::env(MODE) func
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
    set propagated 1
    set parasitics "SPEF [file tail $::env(SPEF)], propagated clocks"
} else {
    estimate_parasitics -placement
    set propagated 0
    set parasitics "placement estimate, ideal clocks"
}

# The limit is a fifth of the functional clk_dsp period that the constraints set.
set period [get_property [get_clocks clk_dsp] period]
set limit [format %.3f [expr {$period / 5.0}]]

# STAGES
# A stage is a register rank of one pipeline, named stageN_ in the RTL. The playback
# pipeline runs from the phase update and scheduler to the DAC register, and the corrector
# pipeline through the corrector and its filter.
proc pipeline_of {unit} {
    foreach {pattern pipeline} {
        u_phase playback u_scheduler playback u_playback playback
        u_corrector corrector u_corrector.* corrector
    } {
        if {[string match $pattern $unit]} {
            return $pipeline
        }
    }
    return ""
}

set stages {}
set launchers {}
set clock_pins {}
set unplaced {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        continue
    }
    lappend launchers $cell
    set data_pin ""
    foreach pin [get_pins -of_objects $cell] {
        switch [get_property $pin lib_pin_name] {
            CLK {dict set clock_pins $name $pin}
            D {set data_pin $pin}
        }
    }
    if {![regexp {^(.*)\.(stage\d+)_[^.]*$} $name - unit stage]} {
        continue
    }
    set pipeline [pipeline_of $unit]
    if {$pipeline eq ""} {
        lappend unplaced $name
        continue
    }
    if {$data_pin eq ""} {
        error "$name has no data pin D"
    }
    dict lappend stages "$pipeline $stage" [list $unit $data_pin]
}

# WORST PATHS
# Paths start at register clock pins only, so ports and SRAM outputs are left out, and end
# at the data pins of the stage. The figure is the data arrival less the arrival at the
# launching clock pin, which is the clock edge itself while clocks are ideal. With
# propagated clocks the eight worst paths of each endpoint are taken, so that a path with
# an early launch is not hidden behind one with more slack.
set rows {}
set faults {}
foreach key [lsort -dictionary [dict keys $stages]] {
    set members [dict get $stages $key]
    set pins [lmap member $members {lindex $member 1}]
    set units {}
    foreach member $members {
        dict incr units [lindex $member 0]
    }
    set paths [find_timing_paths -from $launchers -to $pins -path_delay max \
        -group_path_count [expr {8 * [llength $pins]}] -endpoint_path_count 8 -unique_paths_to_endpoint]
    set worst -1.0
    set worst_start ""
    set worst_end ""
    set unit_worst {}
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        regsub {/[^/]*$} $start {} launch
        if {![dict exists $clock_pins $launch]} {
            continue
        }
        set launch_arrival 0.0
        if {$propagated} {
            set launch_arrival [get_property [dict get $clock_pins $launch] arrival_max_rise]
        }
        set delay [expr {[get_property $path arrival] - $launch_arrival}]
        regsub {/[^/]*$} $end {} end_cell
        regexp {^(.*)\.stage\d+_[^.]*$} $end_cell - end_unit
        if {![dict exists $unit_worst $end_unit] || $delay > [dict get $unit_worst $end_unit]} {
            dict set unit_worst $end_unit $delay
        }
        if {$delay > $worst} {
            set worst $delay
            set worst_start $start
            set worst_end $end
        }
    }
    if {$worst < 0} {
        lappend faults "$key has no register-to-register path"
    }
    lappend rows [list $key [llength $pins] $worst $worst_start $worst_end $unit_worst]
}

foreach wanted {{playback stage1} {playback stage3} {playback stage4} {playback stage5}} {
    if {![dict exists $stages $wanted]} {
        lappend faults "no register of $wanted was found"
    }
}
if {![llength [lsearch -all -glob [dict keys $stages] {corrector *}]]} {
    lappend faults "no register of a corrector stage was found"
}
if {[llength $unplaced]} {
    lappend faults "[llength $unplaced] stage registers outside both pipelines, such as [lindex $unplaced 0]"
}

# TABLE
set figures {}
foreach row $rows {
    if {[lindex $row 2] >= 0} {
        lappend figures [lindex $row 2]
    }
}
if {[llength $figures]} {
    set spread [expr {[tcl::mathfunc::max {*}$figures] - [tcl::mathfunc::min {*}$figures]}]
} else {
    set spread inf
}

set report [open $::env(REPORT) w]
set lines {}
lappend lines "Stage balance at the slow corner ($parasitics), period $period ns, limit $limit ns"
lappend lines ""
lappend lines [format "%-10s %-7s %9s %10s  %s" pipeline stage registers "worst, ns" "worst path"]
foreach row $rows {
    lassign $row key count worst start end unit_worst
    lassign $key pipeline stage
    if {$worst < 0} {
        lappend lines [format "%-10s %-7s %9d %10s" $pipeline $stage $count none]
    } else {
        lappend lines [format "%-10s %-7s %9d %10.3f  %s -> %s" $pipeline $stage $count $worst $start $end]
    }
    if {[dict size $unit_worst] > 1} {
        dict for {unit delay} $unit_worst {
            lappend lines [format "%-10s %-7s %9s %10.3f  in %s" "" "" "" $delay $unit]
        }
    }
}
lappend lines ""
set pass [expr {![llength $faults] && $spread <= $limit}]
lappend lines [format "%s stage balance: spread %s ns (limit %s ns)" [expr {$pass ? "PASS" : "FAIL"}] \
    [expr {$spread eq "inf" ? "none" : [format %.3f $spread]}] $limit]
foreach fault $faults {
    lappend lines "FAIL $fault"
}
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
puts "FIGURE stage_spread_ns [expr {$spread eq "inf" ? "none" : [format %.3f $spread]}]"
if {!$pass} {
    exit 1
}
