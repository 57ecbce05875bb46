# REGISTER CLONING
# The error register of the inverse filter and the ping-pong selects each drive loads
# spread over much of the band. Where such a register bit is short of time on its output
# side, its loads are split into groups by location, and every group but the source's
# own gets a clone placed at its centroid. Clones are scan flops like their sources and
# join the chains when they are stitched, so this runs after global placement and before
# scan stitching.
set clone_patterns {
    u_corrector.u_filter.stage1_error*
    u_scheduler.active_table*
    u_corrector.read_bank*
    u_capture.read_select*
    u_capture.*_bank$*
    u_playback.read_select*
    u_playback.sram_select*
}
set clone_min_fanout 16                    ;# loads that a register must exceed
set clone_radius 100.0                     ;# um, RMS distance of a group's loads from its centroid
set clone_max_groups 4                     ;# source and up to three clones
set clone_min_group 6                      ;# loads of the smallest group
# A clone is taken only where placed timing needs it. Cloning a register with room left
# bought nothing at the final layout and left the CI equivalence proof undecided.
set clone_slack_limit 0.5                  ;# ns, output-side slack below which a register may be cloned
set clone_slack_gain 0.3                   ;# ns, by which the output side must trail the input side
set clone_inverter sg13g2_inv_2

# Loads are counted at the far end of the repeater tree that synthesis built, so buffers
# and inverters on the way are not loads. Each leaf carries its polarity.
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![info exists ::repeater_kind($master)]} {
        set cell [get_lib_cells -quiet $master]
        set kind ""
        if {$cell ne "" && [get_property $cell is_buffer]} {
            set kind buffer
        } elseif {$cell ne "" && [get_property $cell is_inverter]} {
            set kind inverter
        }
        set ::repeater_kind($master) $kind
    }
    return $::repeater_kind($master)
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Fills tree_leaves with {iterm inverted}, tree_repeaters and tree_nets. A port on the
# tree stops the split, since a port cannot move to a clone.
proc collect_tree {net inverted} {
    global tree_leaves tree_repeaters tree_nets
    lappend tree_nets $net
    if {[llength [$net getBTerms]]} {
        error "drives port [[lindex [$net getBTerms] 0] getName]"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [is_repeater $inst]
        set output [output_iterm $inst]
        if {$kind eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend tree_leaves [list $iterm $inverted]
            continue
        }
        lappend tree_repeaters $inst
        collect_tree [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]
    }
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# K-means from centroids seeded on equal slices of the points sorted by x, so that a
# run repeats. Returns the group index of each point and the RMS distance in dbu.
proc split_points {points count} {
    set sorted [lsort -real -index 0 $points]
    set centroids {}
    for {set group 0} {$group < $count} {incr group} {
        set slice [lrange $sorted [expr {$group * [llength $sorted] / $count}] \
            [expr {($group + 1) * [llength $sorted] / $count - 1}]]
        lappend centroids [centroid $slice]
    }
    set groups {}
    for {set round 0} {$round < 100} {incr round} {
        set next {}
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set group 0} {$group < $count} {incr group} {
                lassign [lindex $centroids $group] cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
            }
            lappend next $best
        }
        if {$next eq $groups} {
            break
        }
        set groups $next
        for {set group 0} {$group < $count} {incr group} {
            set members [members $points $groups $group]
            if {[llength $members]} {
                lset centroids $group [centroid $members]
            }
        }
    }
    set sum 0.0
    foreach point $points group $groups {
        lassign $point x y
        lassign [lindex $centroids $group] cx cy
        set sum [expr {$sum + ($x - $cx) ** 2 + ($y - $cy) ** 2}]
    }
    return [list $groups [expr {sqrt($sum / [llength $points])}]]
}

proc centroid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc members {items groups group} {
    set found {}
    foreach item $items member $groups {
        if {$member == $group} {
            lappend found $item
        }
    }
    return $found
}

# A clone keeps its source's register name with _clone<N> after the register's own
# identifier, so bit and array indices and the cell suffix stay where they were
# (u_filter.stage1_error\[3\]$_DFF_PP0_ gives u_filter.stage1_error_clone1\[3\]$_DFF_PP0_).
proc clone_name {name index} {
    if {![regexp {^(.*\.)?([A-Za-z_][A-Za-z0-9_]*)(.*)$} $name - scope identifier rest]} {
        error "cannot name a clone of $name"
    }
    return "$scope${identifier}_clone$index$rest"
}

proc pin_slack {inst pin} {
    set slack [get_property [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] \
        -filter "name == $pin"] slack_max]
    return [expr {$slack eq "INF" ? 1e30 : $slack}]
}

proc place_at {inst x y} {
    global block
    set core [$block getCoreArea]
    set master [$inst getMaster]
    set lx [expr {int($x) - [$master getWidth] / 2}]
    set ly [expr {int($y) - [$master getHeight] / 2}]
    set lx [expr {max([$core xMin], min($lx, [$core xMax] - [$master getWidth]))}]
    set ly [expr {max([$core yMin], min($ly, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $lx $ly
    $inst setPlacementStatus PLACED
}

# CANDIDATES
# Scan flops only: tie cells of a register carry its name too.
set candidates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    foreach pattern $clone_patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend candidates $inst
            break
        }
    }
}
set candidates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates]
if {![llength $candidates]} {
    error "no register matches the clone patterns"
}

# A clone moves drive towards the loads and lengthens the common input net, so a register
# is cloned only where its output side is the tighter one. Slack comes from the placement
# before any register is cloned.
estimate_parasitics -placement
foreach source $candidates {
    set output_slack($source) [pin_slack $source Q]
    set input_slack($source) [pin_slack $source D]
}

set um [expr {double($dbu)}]
set clone_file [open $::env(CLONE_LIST) w]
puts $clone_file "source\tinstance\tloads_before\tloads_after\tx_um\ty_um"
set cloned 0
set inverter_count 0

foreach source $candidates {
    set name [$source getName]
    set output [$source findITerm Q]
    if {[[$source findITerm SCD] getNet] ne "NULL"} {
        error "$name is already in a scan chain: clone before stitching"
    }
    set source_net [$output getNet]
    if {$source_net eq "NULL"} {
        continue
    }

    set tree_leaves {}
    set tree_repeaters {}
    set tree_nets {}
    if {[catch {collect_tree $source_net 0} reason]} {
        puts "clone: $name kept, $reason"
        continue
    }
    set fanout [llength $tree_leaves]
    set points [lmap leaf $tree_leaves {iterm_xy [lindex $leaf 0]}]
    if {$fanout <= $clone_min_fanout} {
        continue
    }
    lassign [split_points $points 1] - spread
    if {$spread / $um <= $clone_radius} {
        puts [format "clone: %s kept, %d loads within %.0f um" $name $fanout [expr {$spread / $um}]]
        continue
    }
    set slack $output_slack($source)
    if {$slack >= $clone_slack_limit || $slack > $input_slack($source) - $clone_slack_gain} {
        puts [format "clone: %s kept, %d loads over %.0f um, slack %.3f ns out and %.3f ns in" \
            $name $fanout [expr {$spread / $um}] $slack $input_slack($source)]
        continue
    }

    # The fewest groups that bring every load within the radius, or the most that the
    # group size allows.
    set chosen {}
    for {set count 2} {$count <= $clone_max_groups} {incr count} {
        lassign [split_points $points $count] groups radius
        set smallest $fanout
        for {set group 0} {$group < $count} {incr group} {
            set smallest [expr {min($smallest, [llength [members $points $groups $group]])}]
        }
        if {$smallest < $clone_min_group} {
            break
        }
        set chosen [list $count $groups $radius]
        if {$radius / $um <= $clone_radius} {
            break
        }
    }
    if {![llength $chosen]} {
        puts [format "clone: %s kept, %d loads too few to split" $name $fanout]
        continue
    }
    lassign $chosen count groups radius

    # The source keeps the group nearest to it.
    lassign [$source getLocation] source_x source_y
    set source_group 0
    set nearest Inf
    set centroids {}
    for {set group 0} {$group < $count} {incr group} {
        set centroid [centroid [members $points $groups $group]]
        lappend centroids $centroid
        lassign $centroid cx cy
        set distance [expr {hypot($cx - $source_x, $cy - $source_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set source_group $group
        }
    }

    # The repeater tree goes, and each group is driven straight from its register,
    # with one inverter for its inverted loads. Repair buffers the new nets again.
    foreach leaf $tree_leaves {
        [lindex $leaf 0] disconnect
    }
    foreach inst $tree_repeaters {
        odb::dbInst_destroy $inst
    }
    foreach net [lrange $tree_nets 1 end] {
        odb::dbNet_destroy $net
    }

    set index 0
    set order [list $source_group]
    for {set group 0} {$group < $count} {incr group} {
        if {$group != $source_group} {
            lappend order $group
        }
    }
    foreach group $order {
        lassign [lindex $centroids $group] cx cy
        if {$group == $source_group} {
            set register $source
            set net $source_net
            set loads_before $fanout
        } else {
            incr index
            set register_name [clone_name $name $index]
            set net_name [clone_name [$source_net getName] $index]
            if {[$block findInst $register_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
                error "clone name $register_name or $net_name is taken"
            }
            set register [odb::dbInst_create $block [$source getMaster] $register_name]
            foreach iterm [$source getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && $pin ne "SCD"} {
                    [$register findITerm $pin] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create $block $net_name]
            [$register findITerm Q] connect $net
            place_at $register $cx $cy
            set loads_before 0
        }

        set inverted {}
        foreach leaf [members $tree_leaves $groups $group] point [members $points $groups $group] {
            lassign $leaf iterm flipped
            if {$flipped} {
                lappend inverted $iterm $point
            } else {
                $iterm connect $net
            }
        }
        if {[llength $inverted]} {
            incr inverter_count
            while {[$block findInst clone_inverter$inverter_count] ne "NULL" ||
                   [$block findNet clone_inverted$inverter_count] ne "NULL"} {
                incr inverter_count
            }
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $clone_inverter] \
                clone_inverter$inverter_count]
            set inverted_net [odb::dbNet_create $block clone_inverted$inverter_count]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $inverted_net
            set inverted_points {}
            foreach {iterm point} $inverted {
                $iterm connect $inverted_net
                lappend inverted_points $point
            }
            lassign [centroid $inverted_points] ix iy
            place_at $inverter $ix $iy
        }

        set loads_after [llength [members $tree_leaves $groups $group]]
        lassign [$register getLocation] x y
        puts $clone_file [format "%s\t%s\t%d\t%d\t%.2f\t%.2f" $name [$register getName] $loads_before \
            $loads_after [expr {$x / $um}] [expr {$y / $um}]]
    }
    incr cloned [expr {$count - 1}]
    puts [format "clone: %s split %d loads into %d groups, RMS distance %.0f um to %.0f um, %d repeaters removed, slack %.3f ns out and %.3f ns in" \
        $name $fanout $count [expr {$spread / $um}] [expr {$radius / $um}] [llength $tree_repeaters] \
        $output_slack($source) $input_slack($source)]
}
close $clone_file
global_connect
puts "clone: $cloned clones of [llength $candidates] candidate registers"
