# CLOCK GATES
# Each clock gate goes to the centre of the registers that it clocks, found by query from
# its gated clock net, so that the tree below it starts among its registers. Detailed
# placement then legalizes it beside that point. The table records where each gate went.
set gate_table [open [file join $::env(REPORT_DIR) clock_gates.tsv] w]
puts $gate_table "gate\tregisters\tx_um\ty_um\tregister_box_um\tmoved_um"
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set output [$inst findITerm $clock_gate_output]
    set net [$output getNet]
    if {$net eq "NULL"} {
        error "clock gate [$inst getName] drives nothing"
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $xs] == 0} {
        error "clock gate [$inst getName] clocks no register"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set master [$inst getMaster]
    set old_box [$inst getBBox]
    set old_x [expr {([$old_box xMin] + [$old_box xMax]) / 2.0}]
    set old_y [expr {([$old_box yMin] + [$old_box yMax]) / 2.0}]
    $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set moved [expr {hypot($x - $old_x, $y - $old_y) / $dbu}]
    set box_text [format "%.1f %.1f %.1f %.1f" \
        [expr {[tcl::mathfunc::min {*}$xs] / $dbu}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu}] \
        [expr {[tcl::mathfunc::max {*}$xs] / $dbu}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu}]]
    puts $gate_table [format "%s\t%d\t%.1f\t%.1f\t%s\t%.1f" [$inst getName] [llength $xs] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] $box_text $moved]
    puts [format "clock gate %s: %d registers, placed at (%.1f, %.1f) um, %.1f um from the placer's spot" \
        [$inst getName] [llength $xs] [expr {$x / $dbu}] [expr {$y / $dbu}] $moved]
    incr gate_count
}
close $gate_table
if {$gate_count != $expected_clock_gates} {
    error "found $gate_count clock gates, expected $expected_clock_gates"
}
