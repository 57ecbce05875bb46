# SRAM CLOCK BRANCH AND READ REGISTER BRANCH
# The plan is the specification's section SRAM clock branch. A read launches at the SRAM
# clock pin and ends at a read register, so it gains the pin's lead over the register mean
# plus the register's lag behind it; the skew limit bounds the longest lead plus the latest
# register. The nine SRAM clock pins leave clk_dsp before the tree is built, so that the
# tree balances registers alone. Once it stands, each macro gets two branches of one form:
#
#   tap net of the register tree -> up to three trunk buffers (sg13g2_buf_16), the first
#   beside the tap's driver, the others spaced evenly toward the branch point -> a branch
#   buffer at the centre of its leaves -> leaf buffers -> the sinks
#
# The read register branch has a leaf for each group of at most eight read registers, in
# order along the pin face; the SRAM branch has one leaf for the macro's clock pins, just
# outside its pin band. Every long wire hangs on a trunk buffer of the largest size,
# since a small buffer on a long wire moved a lead by up to 0.07 ns between global and
# detailed routes (run r17, trial b1); a tap driven by that size may take the branch buffer
# without a trunk. The tap and the number of trunk buffers set the delay coarsely, the
# sizes of the branch buffer and the leaves, on short wires, finely.
#
# Procedures only: flow/cts.tcl and flow/global_route.tcl call them, with ::scene and
# ::sram_clock_wires set.

proc sram_kind {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *_2P_* $master]} {
        return [expr {[[$iterm getMTerm] getName] eq "B_CLK" ? "write" : "2P"}]
    } elseif {[string match *_1P_512x32_* $master]} {
        return 1P32
    } elseif {[string match *_1P_512x16_* $master]} {
        return 1P16
    }
    error "SRAM clock branch: no kind for [$iterm getInst] ($master)"
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock pins of the SRAM macros, in name order.
proc sram_clock_iterms {} {
    set iterms {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
                lappend iterms [list [iterm_name $iterm] $iterm]
            }
        }
    }
    return [lmap entry [lsort -index 0 $iterms] {lindex $entry 1}]
}

# Before the tree: every SRAM clock pin leaves clk_dsp's net.
proc detach_sram_clocks {} {
    set clock_net [[$::block findBTerm clk_dsp] getNet]
    set count 0
    foreach iterm [sram_clock_iterms] {
        if {[$iterm getNet] ne $clock_net} {
            error "SRAM clock branch: [iterm_name $iterm] is not on clk_dsp's net before the tree"
        }
        $iterm disconnect
        incr count
    }
    puts "SRAM clock branch: $count SRAM clock pins taken off clk_dsp before the tree"
}

proc clock_pin_of {inst} {
    return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]
}

proc sram_pin {iterm} {
    return [get_pins [iterm_name $iterm]]
}

# The registers that take an SRAM's read data from its output pins, through the buffers and
# inverters of placement's repair at most: a dict from macro name to its read registers.
proc sram_readers {} {
    set readers {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set found {}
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
                    lappend found [$load getInst]
                }
            }
        }
        if {[llength $found] == 0} {
            error "SRAM clock branch: no read register found behind [$inst getName]"
        }
        dict set readers [$inst getName] [lsort -unique $found]
    }
    return $readers
}

proc register_mean {} {
    lassign [sink_arrivals clk_dsp $::scene] registers macros
    return [mean [dict values $registers]]
}

# The branches are judged with the wire capacitance that the slow SPEF carries: the
# extraction scales every capacitance by the slow corner's factor, which a long or weakly
# driven branch net feels more than the tree does (run r17, trial b2: a read register
# branch net of 0.042 pF on the global routes was 0.063 pF in the slow SPEF).
proc scale_wire_capacitance {factor} {
    set file [open $::env(RC_SCRIPT)]
    set lines [split [read $file] \n]
    close $file
    set count 0
    foreach line $lines {
        if {[regexp {^\s*(set_layer_rc\s+-layer\s+\S+|set_wire_rc\s+-(signal|clock))\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
                $line -> command kind resistance capacitance]} {
            eval $command -resistance $resistance -capacitance [expr {$capacitance * $factor}]
            incr count
        }
    }
    if {$count == 0} {
        error "SRAM clock branch: no wire capacitance found in $::env(RC_SCRIPT)"
    }
}

# On the routed layout the stage has read the extracted parasitics, which a size swap keeps.
proc measure {} {
    if {$::sram_clock_wires ne "extracted"} {
        estimate_parasitics $::sram_clock_wires
    }
}

proc lead_of {iterm mean} {
    return [expr {$mean - [clock_arrival clk_dsp [sram_pin $iterm] $::scene]}]
}

proc lags_of {readers mean} {
    return [lmap reader $readers {expr {[clock_arrival clk_dsp [clock_pin_of $reader] $::scene] - $mean}}]
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc set_master {inst name} {
    if {[[$inst getMaster] getName] ne $name} {
        $inst swapMaster [[ord::get_db] findMaster $name]
    }
}

# TARGETS
# A read register branch aims its registers at the lag band {least aim most}. A 2P read pin
# aims at the read's floor plus the routing allowance less its earliest read register's lag;
# a 1P pin at the larger of that and the kind's aim; both inside the kind's range. A write
# pin (port B of a 2P macro) shares its read pin's leaf.
proc lag_score {lags} {
    lassign $::read_register_lag least aim most
    set low [tcl::mathfunc::min {*}$lags]
    set high [tcl::mathfunc::max {*}$lags]
    set outside [expr {max(0.0, $least - $low) + max(0.0, $high - $most)}]
    return [expr {10.0 * $outside + abs([mean $lags] - $aim)}]
}

proc lead_target {kind earliest_lag} {
    lassign [dict get $::sram_clock_lead_ranges $kind] least aim most
    if {$kind eq "write"} {
        return $aim
    }
    set target [expr {[dict get $::sram_read_floor $kind] + $::sram_read_allowance - $earliest_lag}]
    if {$kind ne "2P"} {
        set target [expr {max($aim, $target)}]
    }
    return [expr {min($most, max($least, $target))}]
}

# A result of a trial: {score fits side}, where side is early (the sinks come too soon, a
# slower branch is wanted), late, or 0 when the result fits.
proc judge_lags {readers mean} {
    lassign $::read_register_lag least aim most
    set lags [lags_of $readers $mean]
    set low [tcl::mathfunc::min {*}$lags]
    set high [tcl::mathfunc::max {*}$lags]
    set side [expr {$high < $least ? "early" : ($low > $most ? "late" : 0)}]
    return [list [lag_score $lags] [expr {$low >= $least && $high <= $most}] $side]
}

proc judge_lead {iterm target} {
    set lead [lead_of $iterm [register_mean]]
    set side [expr {$lead > $target + $::sram_lead_tolerance ? "early" : ($lead < $target - $::sram_lead_tolerance ? "late" : 0)}]
    return [list [expr {abs($lead - $target)}] [expr {$side eq 0}] $side]
}

# PATHS AND TAPS
# The nets of a register's clock path, from its own clock net up to clk_dsp's port, with
# the branches' own nets left out; a clock gate on the path stops it, since the SRAMs and
# their read registers are clocked ungated.
proc clock_path_nets {inst} {
    set nets {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend nets $net
            break
        }
        set driver_inst [$driver getInst]
        if {![regexp {^(read|sram)_clock_} [$driver_inst getName]]} {
            lappend nets $net
        }
        set master [[$driver_inst getMaster] getName]
        if {![regexp {^sg13g2_buf_} $master]} {
            error "SRAM clock branch: clock path of [$inst getName] meets [$driver_inst getName] ($master)"
        }
        set net [[$driver_inst findITerm A] getNet]
    }
    return $nets
}

# Tap candidates by name, latest arrival first: nets driven by a tree buffer with room for
# one more load. With common set, only nets on the clock path of every register given, so
# that a read's two clock paths part at the tap.
proc tap_candidates {registers common} {
    set paths [lmap register $registers {clock_path_nets $register}]
    set candidates {}
    foreach net [lsort -unique [concat {*}$paths]] {
        if {[$net getFirstOutput] eq "NULL" || [load_count $net] >= $::clock_cluster_size} {
            continue
        }
        set shared 1
        foreach path $paths {
            if {[lsearch -exact $path $net] < 0} {
                set shared 0
            }
        }
        if {$common && !$shared} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        lappend candidates [list [$net getName] [clock_arrival clk_dsp [get_pins [$driver getName]/X] $::scene]]
    }
    return [lmap entry [lsort -real -decreasing -index 1 $candidates] {lindex $entry 0}]
}

# PARTS
proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc centre_of {insts} {
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
    return [list [expr {int([mean $xs])}] [expr {int([mean $ys])}]]
}

proc new_clock_buffer {prefix master} {
    set index 0
    while {[$::block findInst ${prefix}_$index] ne "NULL"} {
        incr index
    }
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${prefix}_$index]
    set net [odb::dbNet_create $::block ${prefix}_${index}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc destroy_buffer {inst} {
    set net [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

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

# A tree buffer left without loads goes, and so on up the tree.
proc prune_empty {net} {
    while {$net ne "NULL" && [load_count $net] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# The trunk from a tap to a branch buffer: count buffers of the trunk size, the first
# beside the tap's driver and the others spaced evenly toward the branch buffer.
proc build_trunk {prefix tap_name branch count} {
    set tap [$::block findNet $tap_name]
    lassign [[[$tap getFirstOutput] getInst] getLocation] x0 y0
    lassign [$branch getLocation] x1 y1
    set trunk {}
    set input $tap
    for {set i 0} {$i < $count} {incr i} {
        set inst [new_clock_buffer ${prefix}_trunk $::sram_trunk_buffer]
        [$inst findITerm A] connect $input
        place_at $inst [expr {$x0 + ($x1 - $x0) * $i / double($count)}] [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
        set input [[$inst findITerm X] getNet]
        lappend trunk $inst
    }
    if {[[$branch findITerm A] getNet] ne "NULL"} {
        [$branch findITerm A] disconnect
    }
    [$branch findITerm A] connect $input
    return $trunk
}

proc remove_trunk {branch trunk} {
    [$branch findITerm A] disconnect
    foreach inst [lreverse $trunk] {
        destroy_buffer $inst
    }
}

# Sizes of the branch buffer and of the sized leaves (alike): the pair that the judge scores
# best. Returns {branch_size leaf_size score fits side}.
proc size_pair {branch leaves judge} {
    set best {}
    set reader [string match read_clock_* [$branch getName]]
    foreach branch_size [expr {$reader ? $::read_branch_buffers : $::sram_branch_buffers}] {
        set_master $branch $branch_size
        foreach leaf_size $::sram_leaf_buffers {
            foreach leaf $leaves {
                set_master $leaf $leaf_size
            }
            measure
            set result [{*}$judge]
            if {$best eq {} || [lindex $result 0] < [lindex $best 2]} {
                set best [concat [list $branch_size $leaf_size] $result]
            }
        }
    }
    set_master $branch [lindex $best 0]
    foreach leaf $leaves {
        set_master $leaf [lindex $best 1]
    }
    return $best
}

# From the latest tap on, with none to sram_trunk_most trunk buffers: a trunk whose fastest
# sizes still come late ends the trials at that tap, since more buffers only add delay, and
# the first tap and trunk whose sizes fit are kept; otherwise the best scored.
proc grow_branch {prefix branch leaves candidates judge} {
    set best {}
    foreach tap_name $candidates {
        set tap [$::block findNet $tap_name]
        if {$tap eq "NULL" || [load_count $tap] >= $::clock_cluster_size} {
            continue
        }
        # With no trunk the branch buffer hangs on the tap itself, whose long wire then hangs
        # on the tree's buffer: only where that is of the trunk size.
        set driver [[[$tap getFirstOutput] getInst] getMaster]
        set least [expr {[$driver getName] eq $::sram_trunk_buffer ? 0 : 1}]
        for {set count $least} {$count <= $::sram_trunk_most} {incr count} {
            set trunk [build_trunk $prefix $tap_name $branch $count]
            set_master $branch [lindex $::sram_branch_buffers end]
            foreach leaf $leaves {
                set_master $leaf [lindex $::sram_leaf_buffers end]
            }
            measure
            if {[lindex [{*}$judge] 2] eq "late"} {
                remove_trunk $branch $trunk
                break
            }
            set result [size_pair $branch $leaves $judge]
            if {$best eq {} || [lindex $result 2] < [lindex $best 4]} {
                set best [concat [list $tap_name $count] $result]
            }
            remove_trunk $branch $trunk
            if {[lindex $result 3] || [lindex $result 4] eq "late"} {
                break
            }
        }
        if {$best ne {} && [lindex $best 5]} {
            break
        }
    }
    if {$best eq {}} {
        error "SRAM clock branch: no tap for [$branch getName]"
    }
    lassign $best tap_name count branch_size leaf_size
    build_trunk $prefix $tap_name $branch $count
    set_master $branch $branch_size
    foreach leaf $leaves {
        set_master $leaf $leaf_size
    }
    measure
    return $best
}

# READ REGISTER BRANCHES
# Each macro's read registers leave their tree leaves, in groups of at most eight in order
# along the pin face, each group on a leaf at its centre.
proc build_reader_branches {readers_by_macro} {
    measure
    set mean [register_mean]
    foreach macro [lsort [dict keys $readers_by_macro]] {
        set readers [dict get $readers_by_macro $macro]
        set candidates [tap_candidates $readers 0]
        set branch [new_clock_buffer read_clock_branch [lindex $::sram_branch_buffers end]]
        place_at $branch {*}[centre_of $readers]
        set branch_net [[$branch findITerm X] getNet]
        set ordered [lsort -command {apply {{a b} {
            lassign [$a getLocation] ax ay
            lassign [$b getLocation] bx by
            expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by ? 1 : 0))}
        }}} $readers]
        set groups [expr {([llength $ordered] + $::clock_cluster_size - 1) / $::clock_cluster_size}]
        set size [expr {([llength $ordered] + $groups - 1) / $groups}]
        set leaves {}
        set old_nets {}
        for {set first 0} {$first < [llength $ordered]} {incr first $size} {
            set group [lrange $ordered $first [expr {$first + $size - 1}]]
            set leaf [new_clock_buffer read_clock_leaf [lindex $::sram_leaf_buffers end]]
            [$leaf findITerm A] connect $branch_net
            place_at $leaf {*}[centre_of $group]
            foreach reader $group {
                set clock [$reader findITerm CLK]
                lappend old_nets [$clock getNet]
                $clock disconnect
                $clock connect [[$leaf findITerm X] getNet]
            }
            lappend leaves $leaf
        }
        foreach net [lsort -unique $old_nets] {
            prune_empty $net
        }
        lassign [grow_branch read_clock $branch $leaves $candidates [list judge_lags $readers $mean]] \
            tap count branch_size leaf_size
        set lags [lags_of $readers $mean]
        puts [format "read register branch: %s, %d registers on %d leaves, tap %s with %d trunk, %s and %s, %.3f to %.3f ns after the mean" \
            $macro [llength $readers] [llength $leaves] $tap $count $branch_size $leaf_size \
            [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
    }
}

proc reader_parts {readers} {
    set leaves {}
    foreach reader $readers {
        set leaf [[[[$reader findITerm CLK] getNet] getFirstOutput] getInst]
        if {![string match read_clock_leaf_* [$leaf getName]]} {
            error "SRAM clock branch: [$reader getName] is not on a read register leaf ([$leaf getName])"
        }
        lappend leaves $leaf
    }
    set leaves [lsort -unique $leaves]
    set branch [[[[[lindex $leaves 0] findITerm A] getNet] getFirstOutput] getInst]
    if {![string match read_clock_branch_* [$branch getName]]} {
        error "SRAM clock branch: read register leaf [[lindex $leaves 0] getName] is not on a branch buffer"
    }
    return [list $branch $leaves]
}

proc resize_reader_branches {readers_by_macro} {
    measure
    set mean [register_mean]
    foreach macro [lsort [dict keys $readers_by_macro]] {
        set readers [dict get $readers_by_macro $macro]
        lassign [reader_parts $readers] branch leaves
        lassign [size_pair $branch $leaves [list judge_lags $readers $mean]] branch_size leaf_size
        set lags [lags_of $readers $mean]
        puts [format "read register branch: %s resized to %s and %s, %.3f to %.3f ns after the mean" \
            $macro $branch_size $leaf_size [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
    }
}

# SRAM BRANCHES
proc macro_pins {macro} {
    set pins {}
    foreach iterm [sram_clock_iterms] {
        if {[[$iterm getInst] getName] eq $macro} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc read_iterm_of {macro} {
    foreach iterm [macro_pins $macro] {
        if {[sram_kind $iterm] ne "write"} {
            return $iterm
        }
    }
    error "SRAM clock branch: $macro has no read clock pin"
}

proc earliest_lag {readers} {
    return [tcl::mathfunc::min {*}[lags_of $readers [register_mean]]]
}

proc build_sram_branches {readers_by_macro} {
    foreach macro [lsort [dict keys $readers_by_macro]] {
        set readers [dict get $readers_by_macro $macro]
        set read_iterm [read_iterm_of $macro]
        set kind [sram_kind $read_iterm]
        measure
        set target [lead_target $kind [earliest_lag $readers]]
        set candidates [tap_candidates $readers [expr {$kind eq "2P"}]]
        set branch [new_clock_buffer sram_clock_branch [lindex $::sram_branch_buffers end]]
        # One leaf for the macro's clock pins, 29 um apart on a 2P macro, so that port B
        # follows port A: a write pin that led further would set the skew (review R41-9).
        set leaf [new_clock_buffer sram_clock_leaf [lindex $::sram_leaf_buffers end]]
        [$leaf findITerm A] connect [[$branch findITerm X] getNet]
        set points {}
        foreach iterm [macro_pins $macro] {
            $iterm connect [[$leaf findITerm X] getNet]
            lappend points [outside_pin $iterm [[$leaf getMaster] getHeight]]
        }
        place_at $leaf [mean [lmap point $points {lindex $point 0}]] [lindex $points 0 1]
        place_at $branch {*}[$leaf getLocation]
        lassign [grow_branch sram_clock $branch [list $leaf] $candidates [list judge_lead $read_iterm $target]] \
            tap count branch_size leaf_size
        set mean [register_mean]
        puts [format "SRAM clock branch: %s (%s), tap %s with %d trunk, %s and %s, lead %s ns, target %.3f" \
            $macro $kind $tap $count $branch_size $leaf_size \
            [join [lmap iterm [macro_pins $macro] {format %.3f [lead_of $iterm $mean]}] " and "] $target]
    }
}

# RESIZE: on new wires, the branch buffers and leaves take the sizes that set the leads to
# their targets again; taps, trunks and places stay.
proc resize_sram_branches {readers_by_macro} {
    foreach macro [lsort [dict keys $readers_by_macro]] {
        set readers [dict get $readers_by_macro $macro]
        set read_iterm [read_iterm_of $macro]
        set kind [sram_kind $read_iterm]
        set read_leaf [[[$read_iterm getNet] getFirstOutput] getInst]
        set branch [[[[$read_leaf findITerm A] getNet] getFirstOutput] getInst]
        if {![string match sram_clock_leaf_* [$read_leaf getName]] || ![string match sram_clock_branch_* [$branch getName]]} {
            error "SRAM clock branch: $macro's read pin is not on its branch ([$read_leaf getName], [$branch getName])"
        }
        measure
        set target [lead_target $kind [earliest_lag $readers]]
        lassign [size_pair $branch [list $read_leaf] [list judge_lead $read_iterm $target]] branch_size leaf_size
        set mean [register_mean]
        puts [format "SRAM clock branch: %s (%s) resized to %s and %s, lead %s ns, target %.3f" \
            $macro $kind $branch_size $leaf_size \
            [join [lmap iterm [macro_pins $macro] {format %.3f [lead_of $iterm $mean]}] " and "] $target]
    }
}

proc pin_slew {iterm} {
    set pin [sram_pin $iterm]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# The clock path of a sink, as the driver cells from its own net up to the clock port.
proc clock_drivers {iterm} {
    set drivers {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        lappend drivers $inst
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return $drivers
}

# A read's two clock paths below the cell where they part: the SRAM pin's and its latest
# read register's, whose sum the on-chip variation derate takes 5% of.
proc uncommon_delay {iterm readers mean} {
    set latest [lindex $readers 0]
    set latest_lag -1e9
    foreach reader $readers {
        set lag [expr {[clock_arrival clk_dsp [clock_pin_of $reader] $::scene] - $mean}]
        if {$lag > $latest_lag} {
            set latest $reader
            set latest_lag $lag
        }
    }
    set register_path [clock_drivers [$latest findITerm CLK]]
    foreach driver [clock_drivers $iterm] {
        if {[lsearch -exact $register_path $driver] >= 0} {
            set part [clock_arrival clk_dsp [get_pins [$driver getName]/X] $::scene]
            set pin [clock_arrival clk_dsp [sram_pin $iterm] $::scene]
            return [expr {$pin - $part + $mean + $latest_lag - $part}]
        }
    }
    error "SRAM clock branch: [iterm_name $iterm] and [$latest getName] share no clock buffer"
}

# The floor of a read with the given variation: its kind's floor, or the lead it needs
# without variation plus the variation, the setup goal and the routing term, if that is more.
proc read_floor {kind variation} {
    set own [expr {[dict get $::sram_read_need $kind] + $variation + $::sram_read_slack_goal + $::sram_tune_routing}]
    return [expr {max([dict get $::sram_read_floor $kind], $own)}]
}

# READS AGAINST THEIR FLOORS
# Each read: its pin's lead, its read registers' earliest and latest lag, lead plus earliest
# lag against the floor; every lead against its kind's range; each write lead against its
# read pin's; every read register against the lag band; the skew over all sinks against the
# skew target. Written to REPORT_DIR/<stage>_sram_reads.rpt. With must_hold, any fault stops
# the stage.
proc sram_read_report {stage readers_by_macro must_hold} {
    measure
    lassign [sink_arrivals clk_dsp $::scene] registers macros
    set mean [mean [dict values $registers]]
    lassign $::read_register_lag lag_least lag_aim lag_most
    set lines [list "SRAM reads at $stage, $::scene, register mean [format %.3f $mean] ns" \
        [format "%-44s %-6s %7s %9s %7s %7s %7s %5s %7s %7s %7s" pin kind lead range lag_min lag_max sum floor slack ocv slew]]
    set faults {}
    set notes {}
    set read_leads {}
    foreach iterm [sram_clock_iterms] {
        if {[sram_kind $iterm] ne "write"} {
            dict set read_leads [[$iterm getInst] getName] [lead_of $iterm $mean]
        }
    }
    foreach iterm [sram_clock_iterms] {
        set kind [sram_kind $iterm]
        set lead [lead_of $iterm $mean]
        set macro [[$iterm getInst] getName]
        lassign [dict get $::sram_clock_lead_ranges $kind] least aim most
        if {$lead < $least || $lead > $most} {
            lappend faults [format "%s leads by %.3f ns, outside %.2f to %.2f ns" [iterm_name $iterm] $lead $least $most]
        }
        # The read budget takes the clock to output at this slew; the tree and the global
        # routes only show it, the routed wires hold it.
        set slew [pin_slew $iterm]
        if {$slew > [dict get $::sram_clock_slew slow]} {
            set text [format "%s clock slew %.3f ns, over %.2f ns" [iterm_name $iterm] $slew [dict get $::sram_clock_slew slow]]
            if {$::sram_clock_wires eq "extracted"} {
                lappend faults $text
            } else {
                lappend notes $text
            }
        }
        if {$kind eq "write"} {
            if {$lead > [dict get $read_leads $macro] + $::sram_lead_tolerance} {
                lappend faults [format "%s leads by %.3f ns, past its read pin's %.3f ns" [iterm_name $iterm] $lead \
                    [dict get $read_leads $macro]]
            }
            lappend lines [format "%-44s %-6s %7.3f %4.2f-%4.2f %55s %7.3f" [iterm_name $iterm] $kind $lead $least $most "" $slew]
            continue
        }
        set lags [lags_of [dict get $readers_by_macro $macro] $mean]
        set low [tcl::mathfunc::min {*}$lags]
        set high [tcl::mathfunc::max {*}$lags]
        # The band is the means; the floor and the skew, which it serves, are the faults. On
        # the routed wires the clock tune chooses the lags for the skew instead.
        if {$::sram_clock_wires ne "extracted" && ($low < $lag_least || $high > $lag_most)} {
            lappend notes [format "%s read registers lag %.3f to %.3f ns, outside the band of %.3f to %.3f ns" $macro \
                $low $high $lag_least $lag_most]
        }
        # A read's own floor takes 5% of its own uncommon clock delay; the kind's floor holds
        # a share that covers the uncommon delays of run r18 (review R42-3, R42-4).
        set variation [expr {0.05 * [uncommon_delay $iterm [dict get $readers_by_macro $macro] $mean]}]
        set floor [read_floor $kind $variation]
        set sum [expr {$lead + $low}]
        if {$sum < $floor} {
            lappend faults [format "%s read: lead %.3f + earliest lag %.3f = %.3f ns, under the floor of %.3f ns" \
                [iterm_name $iterm] $lead $low $sum $floor]
        }
        # The read's own setup slack, with the derates and the reconvergence credit of its
        # tap (review R41-6); sign-off judges it, so here it is a note.
        set paths [find_timing_paths -from [get_cells $macro] -path_delay max]
        if {![llength $paths]} {
            error "SRAM clock branch: no timed read from $macro"
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < $::sram_read_slack_goal} {
            lappend notes [format "%s read has %.3f ns of setup slack, under the goal of %.2f ns" $macro $slack \
                $::sram_read_slack_goal]
        }
        lappend lines [format "%-44s %-6s %7.3f %4.2f-%4.2f %7.3f %7.3f %7.3f %5.3f %7.3f %7.3f %7.3f" [iterm_name $iterm] \
            $kind $lead $least $most $low $high $sum $floor $slack $variation $slew]
    }
    set all [concat [dict values $registers] [dict values $macros]]
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    if {$skew > $::clock_skew_target} {
        lappend faults [format "skew over all sinks %.3f ns, over the target of %.3f ns" $skew $::clock_skew_target]
    }
    lappend lines [format "latest register %.3f ns after the mean, skew over all sinks %.3f ns (target %.3f)" \
        [expr {[tcl::mathfunc::max {*}[dict values $registers]] - $mean}] $skew $::clock_skew_target]
    foreach note $notes {
        lappend lines "note: $note"
    }
    foreach fault $faults {
        lappend lines "fault: $fault"
    }
    lappend lines [expr {[llength $faults] ? "SRAM reads: FAIL" : "SRAM reads: PASS"}]
    foreach line $lines {
        puts $line
    }
    write_lines $::env(REPORT_DIR)/${stage}_sram_reads.rpt $lines
    if {$must_hold && [llength $faults]} {
        error "SRAM reads at $stage: [join $faults {; }]"
    }
}
