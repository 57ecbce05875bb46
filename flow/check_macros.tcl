# MACRO LEGALITY
# Every macro is placed in R0 or MX, on the manufacturing grid and the placement grid,
# inside the core, and clear of every other macro.
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set rows [$block getRows]
set row_origin_x [lindex [[lindex $rows 0] getOrigin] 0]
set row_origin_y [lindex [[lindex $rows 0] getOrigin] 1]
foreach row $rows {
    set row_origin_x [expr {min($row_origin_x, [lindex [$row getOrigin] 0])}]
    set row_origin_y [expr {min($row_origin_y, [lindex [$row getOrigin] 1])}]
}
set site [[lindex $rows 0] getSite]

set faults {}
set checked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isPlaced]} {
        lappend faults "$name is not placed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "$name is in orientation [$inst getOrient]"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
    if {($x - $row_origin_x) % [$site getWidth] || ($y - $row_origin_y) % [$site getHeight]} {
        lappend faults "$name at ($x, $y) is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    foreach other $checked {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend checked $inst
    puts [format "macro %-45s %-32s %s at (%.3f, %.3f)" $name [[$inst getMaster] getName] [$inst getOrient] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {![llength $checked]} {
    lappend faults "the design holds no macro"
}
foreach fault $faults {
    puts "illegal macro: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] macro placement faults"
}
