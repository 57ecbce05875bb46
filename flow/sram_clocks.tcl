# SRAM CLOCK LEAD
# Each SRAM clock pin must lead the register mean, which widens its read path. It hangs on a
# leaf buffer that drives SRAM clock pins alone. Where its lead falls short, that buffer is
# tried on each clock buffer size, then on the nearest nets of the ungated tree that have
# room under the fanout limit and are clocked early enough, nearest first. The first place where some size
# puts the lead in range is kept, with the size whose lead lies nearest the aim. The range
# and aim follow the macro kind, since a 2P macro's read is 0.18 ns longer than a 1P
# macro's and needs the most lead that the skew limit leaves. Port B of a 2P macro only
# writes, so its clock pin only has to stay clear of the skew limit.

proc sram_lead {pin} {
    global register_mean scene
    estimate_parasitics $::sram_clock_wires
    return [expr {$register_mean - [clock_arrival clk_dsp $pin $scene]}]
}

# A leaf that drives any other clock pin as well gets a copy of its buffer for this pin
# alone, placed at the pin, so that moving it leaves the other loads where they are. Two
# pins on one leaf undid each other's lead in every pass (run r15, review RC-01).
# A point just outside the pin band in front of a macro pin, where a cell of the given
# height can stand. The pin lies on the macro's north or south face.
proc outside_pin {iterm height} {
    global dbu macro_pin_halo
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set band [expr {int(($macro_pin_halo + 2.0) * $dbu)}]
    if {[$box yMin] - [$macro yMin] > [$macro yMax] - [$box yMax]} {
        return [list $x [expr {[$macro yMax] + $band}]]
    }
    return [list $x [expr {[$macro yMin] - $band - $height}]]
}

proc own_leaf {iterm} {
    global block
    set net [$iterm getNet]
    set leaf [$net getFirstOutput]
    set shared 0
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || $load eq $iterm} {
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
    $iterm disconnect
    $iterm connect $copy_net
    $copy setLocation {*}[outside_pin $iterm [[$copy getMaster] getHeight]]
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
# does not slow the registers below the driver, or a quarter or half of the way from the
# driver to the SRAM pin. On a long wire the sizes alone step the lead by up to 0.15 ns,
# past the whole range (run r15), and the share of the wire that the leaf drives fills in
# between them.
proc try_sizes {leaf_inst net pin best} {
    global block clock_buffers least_lead aim_lead most_lead
    set leaf_input [$leaf_inst findITerm A]
    set locations [list [$leaf_inst getLocation]]
    if {[$leaf_input getNet] ne $net} {
        $leaf_input disconnect
        $leaf_input connect $net
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        lassign [outside_pin [$block findITerm [get_full_name $pin]] [[$leaf_inst getMaster] getHeight]] pin_x pin_y
        set locations {}
        foreach share {0.0 0.25 0.5} {
            lappend locations [list [expr {int($driver_x + $share * ($pin_x - $driver_x))}] \
                [expr {int($driver_y + $share * ($pin_y - $driver_y))}]]
        }
    }
    foreach location $locations {
        $leaf_inst setLocation {*}$location
        foreach buffer $clock_buffers {
            $leaf_inst swapMaster [[ord::get_db] findMaster $buffer]
            set trial [sram_lead $pin]
            set best_lead [lindex $best 0]
            set best_in_range [expr {$best_lead >= $least_lead && $best_lead <= $most_lead}]
            if {$trial >= $least_lead && $trial <= $most_lead} {
                if {!$best_in_range || abs($trial - $aim_lead) < abs($best_lead - $aim_lead)} {
                    set best [list $trial $buffer $net $location]
                }
            } elseif {!$best_in_range && $trial <= $most_lead && $trial > $best_lead} {
                set best [list $trial $buffer $net $location]
            }
        }
    }
    return $best
}

estimate_parasitics $::sram_clock_wires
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
        if {$kind eq "2P" && [[$iterm getMTerm] getName] eq "B_CLK"} {
            set kind write
        }
        lassign [dict get $::sram_clock_lead_ranges $kind] least_lead aim_lead most_lead
        set lead [sram_lead $pin]
        if {$lead >= $least_lead && $lead <= $most_lead} {
            continue
        }
        if {!$::sram_clock_moves} {
            set shared 0
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isOutputSignal] && $load ne $iterm} {
                    set shared 1
                }
            }
            if {$shared} {
                puts [format "SRAM clock lead: %s %.3f ns, left, its leaf clocks other sinks too" $name $lead]
                continue
            }
        }
        incr moved
        set leaf_inst [[own_leaf $iterm] getInst]
        set leaf_input [$leaf_inst findITerm A]
        set start [list [sram_lead $pin] [[$leaf_inst getMaster] getName] [$leaf_input getNet] [$leaf_inst getLocation]]
        set best [try_sizes $leaf_inst [$leaf_input getNet] $pin [list -1.0 {} {} {}]]
        if {[lindex $best 0] < $least_lead && $::sram_clock_moves} {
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
            foreach candidate [lsort -integer -index 0 $candidates] {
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
        puts [format "SRAM clock lead: %s placed at %.3f ns on %s (%s), now %.3f ns" $name $lead [$net getName] $master [sram_lead $pin]]

        # On the global routes a lead that even the smallest leaf leaves too long gets a
        # buffer at the macro's clock pins, whose short net leaves the leaf's route valid.
        if {!$::sram_clock_moves && $lead > $most_lead} {
            set pins {}
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    lappend pins [get_pins "[[$iterm getInst] getName]/[[$load getMTerm] getName]"]
                }
            }
            set trim_inst [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins \
                -buffer_name sram_clock_trim -net_name sram_clock_trim]
            set trim_inst [$block findInst [get_full_name $trim_inst]]
            [[$trim_inst findITerm X] getNet] setSigType CLOCK
            set trim_best {}
            foreach buffer $clock_buffers {
                $trim_inst swapMaster [[ord::get_db] findMaster $buffer]
                set trial [sram_lead $pin]
                set in_range [expr {$trial >= $least_lead && $trial <= $most_lead}]
                if {$trim_best eq {} || ($in_range && ![lindex $trim_best 2]) ||
                    ($in_range == [lindex $trim_best 2] && abs($trial - $aim_lead) < abs([lindex $trim_best 1] - $aim_lead))} {
                    set trim_best [list $buffer $trial $in_range]
                }
            }
            if {[lindex $trim_best 1] >= [lindex $::sram_clock_lead 0] && [lindex $trim_best 1] <= $most_lead} {
                $trim_inst swapMaster [[ord::get_db] findMaster [lindex $trim_best 0]]
                puts [format "SRAM clock lead: %s trimmed from %.3f to %.3f ns at its pins (%s)" \
                    $name $lead [lindex $trim_best 1] [lindex $trim_best 0]]
            } else {
                # Every size overshoots below the routed range: the pin keeps its long lead,
                # and the read registers lag less to make up for it.
                set trim_net [[$trim_inst findITerm X] getNet]
                set leaf_net [[$trim_inst findITerm A] getNet]
                foreach load [$trim_net getITerms] {
                    if {![$load isOutputSignal]} {
                        $load disconnect
                        $load connect $leaf_net
                    }
                }
                [$trim_inst findITerm A] disconnect
                odb::dbInst_destroy $trim_inst
                odb::dbNet_destroy $trim_net
                puts [format "SRAM clock lead: %s kept at %.3f ns, a buffer at its pins would give %.3f ns" \
                    $name $lead [lindex $trim_best 1]]
            }
        }
    }
    puts "SRAM clock lead, pass $pass: $moved pins placed"
    if {!$moved} {
        break
    }
}
global_connect
detailed_placement
set longest_lead 0.0
foreach name [dict keys $macros] {
    set leaf_inst [[[[$block findITerm $name] getNet] getFirstOutput] getInst]
    set lead [sram_lead [get_pins $name]]
    set longest_lead [expr {max($longest_lead, $lead)}]
    puts [format "SRAM clock lead: %s %.3f ns (%s)" $name $lead [[$leaf_inst getMaster] getName]]
}

# READ REGISTER CLOCK
# The registers that take an SRAM's read data from its pins, through the buffers and
# inverters of placement's repair at most, are clocked late, since the read path gains what
# they lag. The skew limit counts from the earliest SRAM pin to the latest register, so the
# lag and the SRAM lead share it. Their leaf gets a buffer below it for them, also where it
# clocks them alone, since resizing such a leaf lagged them by 0.01 ns at most (run r15).
# The size whose latest register lags nearest read_register_lag without passing it is kept.
estimate_parasitics $::sram_clock_wires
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

# The longest lead and the latest register share the skew target.
set lag_limit [expr {min($read_register_lag, $clock_skew_target - $longest_lead)}]
puts [format "read register clocks: lag at most %.3f ns, the longest SRAM lead is %.3f ns" $lag_limit $longest_lead]
set lagged 0
foreach net_name [dict keys $read_leaves] {
    set net [$block findNet $net_name]
    set leaf_inst [[$net getFirstOutput] getInst]
    set readers [lsort -unique [dict get $read_leaves $net_name]]
    if {![regexp {^sg13g2_buf_} [[$leaf_inst getMaster] getName]]} {
        continue
    }
    # A lag buffer of an earlier pass comes out first, so that the readers are judged
    # from the leaf above it.
    if {[string match read_clock_lag* [$leaf_inst getName]]} {
        set above [[$leaf_inst findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $above
            }
        }
        [$leaf_inst findITerm A] disconnect
        odb::dbInst_destroy $leaf_inst
        odb::dbNet_destroy $net
        set net $above
        set net_name [$net getName]
        estimate_parasitics $::sram_clock_wires
    }
    set before [readers_lag $readers]
    set pins {}
    foreach reader $readers {
        lappend pins [clock_pin_of $reader]
    }
    set lag_inst [insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pins \
        -buffer_name read_clock_lag -net_name read_clock_lag]
    set lag_inst [$block findInst [get_full_name $lag_inst]]
    set lag_net [[$lag_inst findITerm X] getNet]
    $lag_net setSigType CLOCK
    set best {}
    foreach buffer $clock_buffers {
        $lag_inst swapMaster [[ord::get_db] findMaster $buffer]
        estimate_parasitics $::sram_clock_wires
        set lag [readers_lag $readers]
        if {$lag <= $lag_limit && ($best eq {} || $lag > [lindex $best 1])} {
            set best [list $buffer $lag]
        }
    }
    if {$best eq {} || [lindex $best 1] <= $before} {
        # No size lags them within the share, or none lags them at all: they hang on the
        # leaf above without a lag buffer.
        puts [format "read register clock %s: %d registers, latest %.3f ns after the mean, not lagged" \
            $net_name [llength $readers] $before]
        foreach iterm [$lag_net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        [$lag_inst findITerm A] disconnect
        odb::dbInst_destroy $lag_inst
        odb::dbNet_destroy $lag_net
        continue
    }
    $lag_inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    incr lagged
    puts [format "read register clock %s: %d registers, latest from %.3f to %.3f ns after the mean (%s)" \
        $net_name [llength $readers] $before [lindex $best 1] [lindex $best 0]]
}
puts "read register clocks lagged: $lagged of [dict size $read_leaves] leaves"
