source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_sdc $::env(SDC)
eval $::env(LAYOUT_PRESETS)
set_routing_layers -signal $signal_layers -clock $signal_layers

source [file join [file dirname [info script]] scan_enable.tcl]
detailed_placement

# PORT BUFFERS
# Each data port keeps the one buffer that placement gave it. Setup repair would take out
# those on paths with slack to spare, and the inputs would then meet logic directly.
set unbuffered {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set iterms [$net getITerms]
    set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
    if {$inst ne "" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    } else {
        lappend unbuffered [get_full_name $port]
    }
}
puts "port buffers: kept on all data ports but [join [lsort -dictionary $unbuffered] {, }]"

# CLOCK TREES
# Both clocks get their own tree from their pins at the south-west corner. Leaf clusters
# hold at most the fanout limit, and the tool's own skew bound keeps the registers together,
# so that only the SRAM clock pins, whose read paths gain from it, are clocked early.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers \
    -root_buf $clock_root_buffer {*}$::env(TREE_OPTIONS)
detailed_placement

# SRAM CLOCK LEAD
# Each SRAM clock pin must lead the register mean, which widens its read path. It hangs on a
# leaf buffer that drives SRAM clock pins alone. Where its lead falls short, that buffer is
# tried on each clock buffer size, then on the nearest nets of the ungated tree that have
# room under the fanout limit and are clocked early enough. The first place where some size
# puts the lead in range is kept, with the size whose lead lies nearest the aim. The range
# and aim follow the macro kind, since a 2P macro's read is 0.18 ns longer than a 1P
# macro's and needs the most lead that the skew limit leaves.
set scene [lindex [scene_names] 0]

proc sram_lead {pin} {
    global register_mean scene
    estimate_parasitics -placement
    return [expr {$register_mean - [clock_arrival clk_dsp $pin $scene]}]
}

# A leaf that drives registers as well gets a copy of its buffer for the SRAM pins alone,
# placed at the macro's clock pin, so that moving it leaves the registers where they are.
proc own_leaf {iterm} {
    global block
    set net [$iterm getNet]
    set leaf [$net getFirstOutput]
    set shared 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} {
            continue
        }
        set shared 1
    }
    if {!$shared} {
        return $leaf
    }
    set leaf_inst [$leaf getInst]
    set name sram_clock_leaf_[llength [get_cells -quiet sram_clock_leaf_*]]
    set copy [odb::dbInst_create $block [$leaf_inst getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf_inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [[[$load getInst] getMaster] isBlock]} {
            $load disconnect
            $load connect $copy_net
        }
    }
    set box [$iterm getBBox]
    $copy setLocation [$box xMin] [expr {[$box yMin] - [[$copy getMaster] getHeight]}]
    $copy setPlacementStatus PLACED
    return [$copy findITerm X]
}

# The nets of clk_dsp's tree that buffers drive, down to the leaves and never past a clock
# gate, with the number of loads on each.
proc ungated_tree_nets {port_name} {
    global block
    set nets {}
    set queue [list [[$block findBTerm $port_name] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
        if {[$net getFirstOutput] ne "NULL"} {
            lappend nets [list $net $loads]
        }
    }
    return $nets
}

# Each size of the leaf on one net, and the best lead so far. A leaf moved to another net
# is placed beside that net's driver, so that the long wire to the SRAM hangs on the leaf and
# does not slow the registers below the driver.
proc try_sizes {leaf_inst net pin best} {
    global clock_buffers least_lead aim_lead most_lead
    set leaf_input [$leaf_inst findITerm A]
    if {[$leaf_input getNet] ne $net} {
        $leaf_input disconnect
        $leaf_input connect $net
        $leaf_inst setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
    }
    foreach buffer $clock_buffers {
        $leaf_inst swapMaster [[ord::get_db] findMaster $buffer]
        set trial [sram_lead $pin]
        set best_lead [lindex $best 0]
        set best_in_range [expr {$best_lead >= $least_lead && $best_lead <= $most_lead}]
        if {$trial >= $least_lead && $trial <= $most_lead} {
            if {!$best_in_range || abs($trial - $aim_lead) < abs($best_lead - $aim_lead)} {
                set best [list $trial $buffer $net [$leaf_inst getLocation]]
            }
        } elseif {!$best_in_range && $trial <= $most_lead && $trial > $best_lead} {
            set best [list $trial $buffer $net [$leaf_inst getLocation]]
        }
    }
    return $best
}

estimate_parasitics -placement
lassign [sink_arrivals clk_dsp $scene] registers macros
set register_mean [mean [dict values $registers]]
# A later move can load a net that an earlier pin hangs on, so pins out of range are
# placed again, in up to three passes.
for {set pass 1} {$pass <= 3} {incr pass} {
    set moved 0
    foreach name [dict keys $macros] {
        set pin [get_pins $name]
        set iterm [$block findITerm $name]
        set kind [expr {[string match *_2P_* [[[$iterm getInst] getMaster] getName]] ? "2P" : "1P"}]
        lassign [dict get $sram_clock_lead_tree $kind] least_lead aim_lead most_lead
        set lead [sram_lead $pin]
        if {$lead >= $least_lead && $lead <= $most_lead} {
            continue
        }
        incr moved
        set leaf_inst [[own_leaf $iterm] getInst]
        set leaf_input [$leaf_inst findITerm A]
        set start [list [sram_lead $pin] [[$leaf_inst getMaster] getName] [$leaf_input getNet] [$leaf_inst getLocation]]
        set best [try_sizes $leaf_inst [$leaf_input getNet] $pin [list -1.0 {} {} {}]]
        if {[lindex $best 0] < $least_lead} {
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set candidates {}
            foreach entry [ungated_tree_nets clk_dsp] {
                lassign $entry net loads
                set driver [$net getFirstOutput]
                if {$loads >= $clock_cluster_size || $net eq [$leaf_input getNet] || [$driver getInst] eq $leaf_inst} {
                    continue
                }
                set driver_lead [expr {$register_mean - [clock_arrival clk_dsp [get_pins [get_full_name [$driver getInst]]/X] $scene]}]
                if {$driver_lead < $least_lead || $driver_lead > $most_lead + 0.4} {
                    continue
                }
                lassign [[$driver getInst] getLocation] x y
                lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
            }
            puts [format "SRAM clock lead: %s %d candidate nets, %.3f ns at its own" $name [llength $candidates] [lindex $best 0]]
            foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 9] {
                set best [try_sizes $leaf_inst [lindex $candidate 1] $pin $best]
                if {[lindex $best 0] >= $least_lead && [lindex $best 0] <= $most_lead} {
                    break
                }
            }
        }
        if {[lindex $best 1] eq ""} {
            set best $start
        }
        lassign $best lead master net location
        $leaf_inst swapMaster [[ord::get_db] findMaster $master]
        if {[$leaf_input getNet] ne $net} {
            $leaf_input disconnect
            $leaf_input connect $net
        }
        $leaf_inst setLocation {*}$location
    }
    puts "SRAM clock lead, pass $pass: $moved pins placed"
    if {!$moved} {
        break
    }
}
global_connect
detailed_placement
foreach name [dict keys $macros] {
    set leaf_inst [[[[$block findITerm $name] getNet] getFirstOutput] getInst]
    puts [format "SRAM clock lead: %s %.3f ns (%s)" $name [sram_lead [get_pins $name]] [[$leaf_inst getMaster] getName]]
}

# READ REGISTER CLOCK
# The registers that take an SRAM's read data from its pins, through the buffers and
# inverters of placement's repair at most, are clocked late, since the read path gains what
# they lag. The skew limit counts from the earliest SRAM pin to the latest register, so the
# lag and the SRAM lead share it. Their leaf gets a buffer below it for them (or is resized,
# where it clocks them alone), and the size whose latest register lags nearest
# read_register_lag without passing it is kept.
estimate_parasitics -placement
lassign [sink_arrivals clk_dsp $scene] registers macros
set register_mean [mean [dict values $registers]]
set read_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isOutputSignal]} {
                continue
            } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$load getMTerm] getName] eq "D" && [$master isSequential]} {
                dict lappend read_leaves [[[[$load getInst] findITerm CLK] getNet] getName] [$load getInst]
            }
        }
    }
}

# Register names hold brackets, which the timer would read as patterns.
proc clock_pin_of {inst} {
    return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
}

proc readers_lag {readers} {
    global scene register_mean
    set arrivals {}
    foreach reader $readers {
        lappend arrivals [clock_arrival clk_dsp [clock_pin_of $reader] $scene]
    }
    return [expr {[tcl::mathfunc::max {*}$arrivals] - $register_mean}]
}

set lagged 0
foreach net_name [dict keys $read_leaves] {
    set net [$block findNet $net_name]
    set leaf_inst [[$net getFirstOutput] getInst]
    set readers [lsort -unique [dict get $read_leaves $net_name]]
    if {![regexp {^sg13g2_buf_} [[$leaf_inst getMaster] getName]]} {
        continue
    }
    set before [readers_lag $readers]
    if {[llength [$net getITerms]] - 1 > [llength $readers]} {
        set pins {}
        foreach reader $readers {
            lappend pins [clock_pin_of $reader]
        }
        set lag_inst [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins \
            -buffer_name read_clock_lag -net_name read_clock_lag]
        set lag_inst [$block findInst [get_full_name $lag_inst]]
        set lag_net [[$lag_inst findITerm X] getNet]
        $lag_net setSigType CLOCK
    } else {
        set lag_inst $leaf_inst
        set lag_net $net
    }
    set start_master [[$lag_inst getMaster] getName]
    set best {}
    foreach buffer $clock_buffers {
        $lag_inst swapMaster [[ord::get_db] findMaster $buffer]
        estimate_parasitics -placement
        set lag [readers_lag $readers]
        if {$lag <= $read_register_lag && ($best eq {} || $lag > [lindex $best 1])} {
            set best [list $buffer $lag]
        }
    }
    if {$best eq {} || [lindex $best 1] <= $before} {
        # No size lags them within the share, or none lags them at all: they stay.
        if {$lag_inst ne $leaf_inst} {
            foreach iterm [$lag_net getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            [$lag_inst findITerm A] disconnect
            odb::dbInst_destroy $lag_inst
            odb::dbNet_destroy $lag_net
        } else {
            $lag_inst swapMaster [[ord::get_db] findMaster $start_master]
        }
        continue
    }
    $lag_inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    incr lagged
    puts [format "read register clock %s: %d registers, latest from %.3f to %.3f ns after the mean (%s)" \
        $net_name [llength $readers] $before [lindex $best 1] [lindex $best 0]]
}
puts "read register clocks lagged: $lagged of [dict size $read_leaves] leaves"
global_connect
detailed_placement
estimate_parasitics -placement

check_placement -verbose

write_db $::env(OUTPUT_DB)

# REPORTS
# Slow corner, wires estimated from the placement, and the port budgets taken again from
# the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
clock_summary cts {clk_dsp clk_cfg}
timing_summary cts
