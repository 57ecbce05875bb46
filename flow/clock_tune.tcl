source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scenes.tcl]
eval $::env(LAYOUT_PRESETS)
set_routing_layers -signal $signal_layers -clock $signal_layers

# ROUTED CLOCK
# The branches take their sizes once more on the detailed wires, with the slow SPEF that the
# extraction of sign-off made from the routed DEF. A size swap keeps a net's parasitics, so
# each trial is timed on the extracted wires.
define_scenes func slow
read_spef -corner func_slow $::env(SPEF)
source [file join [file dirname [info script]] sram_clocks.tcl]
set scene func_slow
set sram_clock_wires extracted
set sram_reads [sram_readers]
set sram_read_allowance $sram_tune_allowance
set clock_skew_target $clock_skew_tuned_target
# On the routed wires every lead may take the range that the final clock check holds, since
# the reads' floors and the skew now set the leads (review R42-9).
lassign $sram_clock_lead lead_least lead_most
dict for {kind range} $sram_clock_lead_ranges {
    dict set sram_clock_lead_ranges $kind [list $lead_least [lindex $range 1] $lead_most]
}
sram_read_report routed $sram_reads 0

set masters {}
foreach inst [$block getInsts] {
    if {[regexp {^(sram|read)_clock_} [$inst getName]]} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}

# SIZES
# Every macro's read register branch and SRAM branch are tried in each of their forms, and
# one form of each is kept so that the skew over all sinks is least with every read at its
# floor plus the tune allowance. A lead reaches its floor through the earliest lag of its
# own read registers, while the skew takes the longest lead and the latest register of any
# macro, so the forms are chosen together: for each bound on the latest read register, every
# macro takes the read register form under it that allows the shortest lead. In the
# structure pass a form may add a lag buffer in front of the branch buffer, which shifts the
# whole set of delays by about 0.08 to 0.11 ns. The net that it joins then falls back to
# estimated wires, so a lag form is judged on the estimate (review R42-10); the next pass,
# on a new extraction, keeps the structure and chooses sizes alone.
set structure [expr {$::env(TUNE_PASS) eq "structure"}]

proc lag_buffer_of {branch} {
    set driver [[[$branch findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(sram|read)_clock_lag_} [[$driver getInst] getName]]} {
        return [$driver getInst]
    }
    return ""
}

proc set_lag_buffer {branch master} {
    set lag [lag_buffer_of $branch]
    if {$master eq "none"} {
        if {$lag ne ""} {
            set input [[$lag findITerm A] getNet]
            [$branch findITerm A] disconnect
            destroy_buffer $lag
            [$branch findITerm A] connect $input
        }
        return
    }
    if {$lag ne ""} {
        set_master $lag $master
        return
    }
    set prefix [expr {[string match read_clock_* [$branch getName]] ? "read_clock_lag" : "sram_clock_lag"}]
    set lag [new_clock_buffer $prefix $master]
    set input [[$branch findITerm A] getNet]
    [$branch findITerm A] disconnect
    [$lag findITerm A] connect $input
    [$branch findITerm A] connect [[$lag findITerm X] getNet]
    place_at $lag {*}[$branch getLocation]
}

proc set_form {branch leaves form} {
    lassign $form lag branch_size leaf_size
    set_lag_buffer $branch $lag
    set_master $branch $branch_size
    foreach leaf $leaves {
        set_master $leaf $leaf_size
    }
}

proc current_form {branch leaves} {
    set lag [lag_buffer_of $branch]
    return [list [expr {$lag eq "" ? "none" : [[$lag getMaster] getName]}] [[$branch getMaster] getName] \
        [[[lindex $leaves 0] getMaster] getName]]
}

# The forms of a branch: its lag buffer as it stands in the sizes pass, or none and each lag
# size in the structure pass, with every branch and leaf size.
proc forms_of {branch leaves branch_sizes structure} {
    set lag [lindex [current_form $branch $leaves] 0]
    set lags [expr {$structure ? [concat none $::clock_lag_buffers] : ($lag eq "none" ? "none" : $::clock_lag_buffers)}]
    set forms {}
    foreach lag $lags {
        foreach branch_size $branch_sizes {
            foreach leaf_size $::sram_leaf_buffers {
                lappend forms [list $lag $branch_size $leaf_size]
            }
        }
    }
    return $forms
}

# Each form with its earliest and latest read register lag, and each SRAM form whose lead is
# in its kind's range and whose clock pin slew is within the bound, with its lead.
proc reader_forms {readers mean structure} {
    lassign [reader_parts $readers] branch leaves
    set start [current_form $branch $leaves]
    set results {}
    foreach form [forms_of $branch $leaves $::read_branch_buffers $structure] {
        set_form $branch $leaves $form
        set lags [lags_of $readers $mean]
        lappend results [list $form [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
    }
    set_form $branch $leaves $start
    return $results
}

proc sram_parts {macro} {
    set iterm [read_iterm_of $macro]
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set branch [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    return [list $iterm $branch $leaf]
}

proc sram_forms {macro mean structure} {
    lassign [sram_parts $macro] iterm branch leaf
    lassign [dict get $::sram_clock_lead_ranges [sram_kind $iterm]] least aim most
    set start [current_form $branch [list $leaf]]
    set results {}
    foreach form [forms_of $branch [list $leaf] $::sram_branch_buffers $structure] {
        set_form $branch [list $leaf] $form
        set lead [lead_of $iterm $mean]
        if {$lead >= $least && $lead <= $most && [pin_slew $iterm] <= [dict get $::sram_clock_slew slow]} {
            lappend results [list $form $lead]
        }
    }
    set_form $branch [list $leaf] $start
    return [lsort -real -index 1 $results]
}

# The latest register that is not a read register, after the mean.
proc tree_top {readers_by_macro mean} {
    set reads {}
    foreach reader [concat {*}[dict values $readers_by_macro]] {
        dict set reads [get_full_name [clock_pin_of $reader]] 1
    }
    lassign [sink_arrivals clk_dsp $::scene] registers macros
    set top -1.0
    dict for {pin time} $registers {
        if {![dict exists $reads $pin]} {
            set top [expr {max($top, $time - $mean)}]
        }
    }
    return $top
}

proc tune_branches {readers_by_macro structure} {
    set mean [register_mean]
    set top [tree_top $readers_by_macro $mean]
    set choices {}
    set bounds {}
    foreach macro [lsort [dict keys $readers_by_macro]] {
        set readers [dict get $readers_by_macro $macro]
        set iterm [read_iterm_of $macro]
        set kind [sram_kind $iterm]
        set need [expr {[read_floor $kind [expr {0.05 * [uncommon_delay $iterm $readers $mean]}]] + $::sram_read_allowance}]
        set leads [sram_forms $macro $mean $structure]
        # Each read register form with the shortest lead that brings the read to its need.
        set pairs {}
        foreach reader [reader_forms $readers $mean $structure] {
            lassign $reader form low high
            foreach sram $leads {
                if {[lindex $sram 1] + $low >= $need} {
                    lappend pairs [list $form $low $high {*}$sram]
                    lappend bounds $high
                    break
                }
            }
        }
        if {![llength $pairs]} {
            error "clock tune: no form of $macro's branches brings its read to [format %.3f $need] ns"
        }
        dict set choices $macro $pairs
    }
    set best {}
    foreach bound [lsort -real -unique $bounds] {
        set picks {}
        set longest 0.0
        set latest -1.0
        foreach macro [dict keys $choices] {
            set pick {}
            foreach pair [dict get $choices $macro] {
                if {[lindex $pair 2] <= $bound && ($pick eq {} || [lindex $pair 4] < [lindex $pick 4])} {
                    set pick $pair
                }
            }
            if {$pick eq {}} {
                set picks {}
                break
            }
            dict set picks $macro $pick
            set longest [expr {max($longest, [lindex $pick 4])}]
            set latest [expr {max($latest, [lindex $pick 2])}]
        }
        # The tree's own latest register counts like a read register; among equal skews the
        # lowest bound wins, which gives the least insertion (review R42-8).
        set latest [expr {max($latest, $top)}]
        if {[dict size $picks] && ($best eq {} || $longest + $latest < [lindex $best 0] - 1e-4)} {
            set best [list [expr {$longest + $latest}] $picks]
        }
    }
    lassign $best skew picks
    puts [format "clock tune: forms chosen for a skew of %.3f ns, the latest register that is not a read at %.3f ns" \
        $skew $top]
    dict for {macro pick} $picks {
        lassign $pick reader_form low high sram_form lead
        lassign [reader_parts [dict get $readers_by_macro $macro]] branch leaves
        set_form $branch $leaves $reader_form
        lassign [sram_parts $macro] iterm sram_branch sram_leaf
        set_form $sram_branch [list $sram_leaf] $sram_form
        puts [format "clock tune: %s read registers %s, %.3f to %.3f ns; SRAM %s, lead %.3f ns" $macro \
            [join $reader_form /] $low $high [join $sram_form /] $lead]
    }
}

foreach round {1 2} {
    tune_branches $sram_reads $structure
}
sram_read_report tuned $sram_reads [expr {!$structure}]

set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(sram|read)_clock_} $name]} {
        continue
    } elseif {![dict exists $masters $name]} {
        incr added
    } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
        incr resized
    }
}
puts "clock tune: $resized of [dict size $masters] branch buffers resized, $added lag buffers added"

# ROUTES
# A resized buffer is placed again where its new width fits, the fill closes round it, and
# only the nets of cells that changed are routed again.
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
remove_fillers
detailed_placement
filler_placement $fill_cells
global_route -end_incremental
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]
        && ![regexp {^sg13g2_fill_} [[$inst getMaster] getName]]} {
        incr moved
    }
}
puts "clock tune: $moved cells moved by legalization"
check_placement -verbose

detailed_route -output_drc $::env(REPORT_DIR)/tune_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    error "detailed routing after the clock tune left $violations violations, listed in $::env(REPORT_DIR)/tune_drc.rpt"
}
repair_antennas $antenna_diode -ratio_margin $antenna_route_margin
check_placement -verbose
detailed_route -output_drc $::env(REPORT_DIR)/tune_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    error "detailed routing after the antenna repair left $violations violations, listed in $::env(REPORT_DIR)/tune_drc.rpt"
}
check_antennas -report_file $::env(REPORT_DIR)/antenna_margin.rpt
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
