# A die 10% wider than the outline, and settings that ask for another aspect and
# utilization.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 11 * ([$die xMax] - [$die xMin]) / 10}] [$die yMax]]
lappend settings_lines "set die_aspect 1.5" "set planned_utilization 0.60"
