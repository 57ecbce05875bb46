# ECO QUERIES
# Procedures that an ECO script on a routed database sources, to find the registers, pins
# and spare cells that it changes by query rather than by generated names.

# Registers keep their RTL names, with a suffix from synthesis and escaped brackets.
proc find_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "${name}\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] registers match $name, where one must"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "ECO: [$inst getName] has no output net"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: net [$net getName] has no driver"
}

proc macro_pin {inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: $inst_name/$pin_name is not connected"
    }
    return $iterm
}

# The cell that makes a net's logic, behind any buffers and inverters that repair put in,
# and the number of inversions on the way.
proc logic_source {net} {
    set inversions 0
    while 1 {
        set inst [[net_driver $net] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            incr inversions
        } else {
            return [list $inst $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The one input pin of a gate whose net carries a register's output, through buffers and
# inverters, with the number of inversions.
proc input_from_register {gate register} {
    set found {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [logic_source [$iterm getNet]] source inversions
        if {$source eq $register} {
            lappend found [list $iterm $inversions]
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] inputs of [$gate getName] carry [$register getName], where one must"
    }
    return [lindex $found 0]
}

# Every net that carries a register's output through buffers and inverters, with the
# number of inversions on the way.
proc carrier_nets {register} {
    set carriers {}
    set queue [list [list [output_net $register] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        lappend carriers $entry
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
                continue
            }
            set next [expr {$inversions + [regexp {^sg13g2_inv_} $master]}]
            lappend queue [list [output_net [$iterm getInst]] $next]
        }
    }
    return $carriers
}

proc sink_count {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

# Of the nets that carry a register, the one driven nearest a place that can take one
# more load within the fanout limit.
proc nearest_carrier {register place max_fanout {either_polarity 1}} {
    lassign $place x y
    set best {}
    set best_distance {}
    foreach entry [carrier_nets $register] {
        lassign $entry net inversions
        if {[sink_count $net] >= $max_fanout || (!$either_polarity && $inversions % 2)} {
            continue
        }
        lassign [[[net_driver $net] getInst] getLocation] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "ECO: no net that carries [$register getName] can take one more load"
    }
    return $best
}

# A register's clock pin: CLK of a sequential cell that is not a clock gate.
proc register_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
                  && ![string match sg13g2_slgcp_* [$master getName]]}]
}

# Instances of the SRAM and read register clock branches (flow/sram_clocks.tcl).
proc branch_instance {inst} {
    return [regexp {^(sram|read)_clock_(branch|leaf|trunk|lag)_\d+$} [$inst getName]]
}

proc clock_input_net {inst} {
    set pin [expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: [$inst getName] has no net on its $pin pin"
    }
    return [$iterm getNet]
}

# The nets of a clock port's tree that clock at least one register, with the number of
# inversions from the port. The walk goes through buffers and inverters alone and stops at
# a clock gate like at any other cell, so no leaf behind a gate is among them. It stops at
# the branch instances too, since a read register leaf must not take a spare flop. A net
# that feeds a branch instance is left out although it clocks registers, because a new
# load there moves the reads and SRAM pins behind it.
proc clock_leaves {clock_port} {
    set port [$::block findBTerm $clock_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "ECO: no clock port $clock_port on a net"
    }
    set leaves {}
    set queue [list [list [$port getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        set registers 0
        set tap 0
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            } elseif {[branch_instance [$iterm getInst]]} {
                set tap 1
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set next [expr {$inversions + [regexp {^sg13g2_inv_} $master]}]
                lappend queue [list [output_net [$iterm getInst]] $next]
            } elseif {[register_clock_pin $iterm]} {
                set registers 1
            }
        }
        if {$registers && !$tap} {
            lappend leaves $entry
        }
    }
    return $leaves
}

# Of the ungated leaves of a clock, in phase with the port, the one driven nearest a place
# that has fewer than max_fanout sinks, for the clock pin of a spare flop.
proc ungated_leaf {clock_port place max_fanout} {
    lassign $place x y
    set best {}
    set best_distance {}
    foreach entry [clock_leaves $clock_port] {
        lassign $entry net inversions
        if {$inversions % 2 || [sink_count $net] >= $max_fanout} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set box [[lindex [$net getBTerms] 0] getBBox]
            lassign [list [$box xMin] [$box yMin]] net_x net_y
        } else {
            lassign [[$driver getInst] getLocation] net_x net_y
        }
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "ECO: no ungated leaf of $clock_port has fewer than $max_fanout sinks"
    }
    return $best
}

# KEPT CLOCK SET
# The nets that the branch instances drive or are fed by, and the nets of the port's tree
# above its leaves: the port net and every clock net, through buffers, inverters and clock
# gates, that clocks no register directly. They and their drivers go under dont_touch
# before any repair or routing. scripts/eco_report.py --keep-clock-tree checks the same set.
proc keep_clock_set {clock_port} {
    set port [$::block findBTerm $clock_port]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "ECO: no clock port $clock_port on a net"
    }
    set branches 0
    set kept {}
    foreach inst [$::block getInsts] {
        if {[branch_instance $inst]} {
            lappend kept [output_net $inst] [clock_input_net $inst]
            incr branches
        }
    }
    if {!$branches} {
        error "ECO: no SRAM or read register branch instance"
    }

    set root [$port getNet]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net ne $root && [$net getSigType] ne "CLOCK"} {
            error "ECO: net [$net getName] of the $clock_port tree is not a clock net"
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set gate_clock [expr {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {![$iterm isInputSignal] || [branch_instance $inst]} {
                continue
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master] || $gate_clock} {
                lappend queue [output_net $inst]
            } elseif {[register_clock_pin $iterm]} {
                set leaf 1
            }
        }
        if {!$leaf || $net eq $root} {
            lappend kept $net
        }
    }

    set drivers 0
    foreach net [lsort -unique $kept] {
        $net setDoNotTouch 1
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            [$driver getInst] setDoNotTouch 1
            incr drivers
        }
    }
    set count [llength [lsort -unique $kept]]
    puts "ECO: kept clock set of $clock_port, $count nets ($branches on the branches), $drivers drivers, under dont_touch"
    return $count
}

proc new_cell {master_name name} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "ECO: cannot make $name"
    }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO: cannot make net $name"
    }
    return $net
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# Lower left corner of a new cell in the nearest row below a macro pin, on the pin's
# middle.
proc below_pin {iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set top [[[$iterm getInst] getBBox] yMin]
    set best ""
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $top && [$row_box xMin] <= $x && $x < [$row_box xMax]} {
            if {$best eq "" || [$row_box yMin] > $best} {
                set best [$row_box yMin]
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no row below [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [list $x $best]
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc place_new {inst location} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# The spare of a kind (flow/spare_group.tsv) nearest a place that no earlier change has
# taken. A used spare is one whose output drives a net, or one with an input off its own
# group's hold nets: a flop taken for its clock alone keeps its output open. The flow holds
# spare gates and their hold nets under dont_touch, which is cleared on the spare taken and
# its hold nets, so that its inputs can be moved.
proc nearest_spare {kind place} {
    lassign $place x y
    set best {}
    set best_distance {}
    foreach inst [$::block getInsts] {
        if {![regexp "^(spare_g\\d+)_${kind}_\\d+\$" [$inst getName] -> group]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set used 1
            } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp "^${group}_low_\\d+\$" [$net getName]])} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "ECO: no free spare of kind $kind"
    }
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    return $best
}
