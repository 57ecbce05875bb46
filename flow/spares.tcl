# SPARE CELLS
# Groups of spare cells for metal-only ECOs, spread so that every point of the rows lies
# within spare_distance (Manhattan) of a group's centre. Each group holds the cells of
# the plan, every input tied low by hold cells of its own group, outputs open. Flops are
# held in reset with their clock tied, so they take no clock power and stay out of the
# tree and the scan chains.
set plan_file [open $spare_plan]
set plan {}
gets $plan_file
while {[gets $plan_file line] >= 0} {
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 2]]} {
        error "spare plan: cannot read '$line'"
    }
    lappend plan $line
}
close $plan_file

# FREE ROWS
# Rows with the same extent in x that follow each other form one rectangle.
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rectangles {}
foreach box [lsort -integer -index 1 [lsort -integer -index 0 $row_boxes]] {
    lassign $box x0 y0 x1 y1
    set merged 0
    for {set index 0} {$index < [llength $rectangles]} {incr index} {
        lassign [lindex $rectangles $index] rx0 ry0 rx1 ry1
        if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y0} {
            lset rectangles $index [list $rx0 $ry0 $rx1 $y1]
            set merged 1
            break
        }
    }
    if {!$merged} {
        lappend rectangles $box
    }
}

# Points along the middle of each row, less those under a placement blockage.
set step [expr {int($spare_sample * $dbu)}]
set samples {}
foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        set blocked 0
        foreach blockage [$block getBlockages] {
            set b [$blockage getBBox]
            if {![$blockage isSoft] && $x >= [$b xMin] && $x <= [$b xMax] && $y >= [$b yMin] && $y <= [$b yMax]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend samples [list $x $y]
        }
    }
}

proc uncovered {samples sites reach} {
    set left {}
    foreach point $samples {
        lassign $point x y
        set covered 0
        foreach site $sites {
            lassign $site sx sy
            if {abs($x - $sx) + abs($y - $sy) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $point
        }
    }
    return $left
}

# SITES
# The main band, the rows that span at least half the core, is tiled with the fewest
# groups whose half pitches add up to the reach. Pockets that stay uncovered then get a
# group at the middle of their uncovered part, the fullest pocket first.
set reach [expr {($spare_distance - $spare_site_allowance) * $dbu}]
set core [$block getCoreArea]
set band {}
foreach box $rectangles {
    lassign $box x0 y0 x1 y1
    if {2 * ($x1 - $x0) >= [$core dx]} {
        if {$band eq {}} {
            set band $box
        } else {
            lassign $band bx0 by0 bx1 by1
            set band [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
        }
    }
}
if {$band eq {}} {
    error "spares: no rows span half the core"
}
lassign $band bx0 by0 bx1 by1
set best {}
for {set rows 1} {$rows <= 20} {incr rows} {
    set half_y [expr {($by1 - $by0) / (2.0 * $rows)}]
    if {$half_y >= $reach} {
        continue
    }
    set columns [expr {int(ceil(($bx1 - $bx0) / (2.0 * ($reach - $half_y))))}]
    if {$best eq {} || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
        set best [list $rows $columns]
    }
}
lassign $best band_rows band_columns
set sites {}
for {set row 0} {$row < $band_rows} {incr row} {
    for {set column 0} {$column < $band_columns} {incr column} {
        lappend sites [list [expr {int($bx0 + ($column + 0.5) * ($bx1 - $bx0) / $band_columns)}] \
            [expr {int($by0 + ($row + 0.5) * ($by1 - $by0) / $band_rows)}]]
    }
}
puts "spares: band [expr {$bx0 / $dbu}] [expr {$by0 / $dbu}] [expr {$bx1 / $dbu}] [expr {$by1 / $dbu}] um,\
    $band_rows x $band_columns groups"

for {set pocket 0} {$pocket < 20} {incr pocket} {
    set left [uncovered $samples $sites $reach]
    if {![llength $left]} {
        break
    }
    set fullest {}
    set fullest_points {}
    foreach box $rectangles {
        lassign $box x0 y0 x1 y1
        set inside {}
        foreach point $left {
            lassign $point x y
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend inside $point
            }
        }
        if {[llength $inside] > [llength $fullest_points]} {
            set fullest $box
            set fullest_points $inside
        }
    }
    set xs [lmap point $fullest_points {lindex $point 0}]
    set ys [lmap point $fullest_points {lindex $point 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lappend sites [list $x $y]
    puts "spares: pocket group at [expr {$x / $dbu}] [expr {$y / $dbu}] um for [llength $fullest_points] points"
}
if {[llength [uncovered $samples $sites $reach]]} {
    error "spares: the rows are not covered after 20 pocket groups"
}

# GROUPS
# A group's cells fill spare_group_rows rows from the site, clamped into the free
# rectangle that holds the site. Detailed placement then legalizes them with the rest.
proc free_box_at {x y} {
    foreach box $::rectangles {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $box
        }
    }
    error "spares: no free rows at [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
}

set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set hold_master [$db findMaster $spare_hold_cell]
set spare_insts {}
set hold_nets {}
set group_table [open [file join $::env(REPORT_DIR) spare_groups.tsv] w]
puts $group_table "group\tx_um\ty_um\tcells\tholds"
set group 0
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $sites]] {
    set prefix [format "spare_g%02d" $group]
    set cells {}
    set inputs {}
    foreach entry $plan {
        lassign $entry kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare plan: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            lappend cells $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
        }
    }

    set holds {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_hold_fanout} {
        set index [llength $holds]
        set hold [odb::dbInst_create $block $hold_master ${prefix}_hold_$index]
        set net [odb::dbNet_create $block ${prefix}_low_$index]
        [$hold findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_hold_fanout - 1}]] {
            $iterm connect $net
        }
        lappend holds $hold
        lappend hold_nets $net
    }

    set members [concat $cells $holds]
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set row_width [expr {$width / $spare_group_rows + 4 * [[$hold_master getSite] getWidth]}]
    lassign $site x y
    lassign [free_box_at $x $y] x0 y0 x1 y1
    set left [expr {max($x0, min($x - $row_width / 2, $x1 - $row_width))}]
    set bottom [expr {max($y0, min($y - $spare_group_rows * $row_height / 2, $y1 - $spare_group_rows * $row_height))}]
    set bottom [expr {$y0 + (($bottom - $y0) / $row_height) * $row_height}]
    set cursor $left
    set row 0
    foreach inst $members {
        set cell_width [[$inst getMaster] getWidth]
        if {$cursor + $cell_width > $left + $row_width && $row < $spare_group_rows - 1} {
            incr row
            set cursor $left
        }
        $inst setLocation $cursor [expr {$bottom + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr cursor $cell_width
    }
    puts $group_table [format "%s\t%.1f\t%.1f\t%d\t%d" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [llength $cells] [llength $holds]]
    set spare_insts [concat $spare_insts $members]
    incr group
}
close $group_table
global_connect

# Repair and sizing must leave the gates, the hold cells and their nets alone. Flops stay
# free, since a flop under dont_touch stops the tree builder even with its clock tied.
set held_insts {}
foreach inst $spare_insts {
    if {![[$inst getMaster] isSequential]} {
        lappend held_insts [$inst getName]
    }
}
set_dont_touch [get_cells $held_insts]
set_dont_touch [get_nets [lmap net $hold_nets {$net getName}]]

set spare_area 0.0
foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "spares: %d groups, %d cells and hold cells, %.0f um2" $group [llength $spare_insts] \
    [expr {$spare_area / $dbu / $dbu}]]
