# Playback table 1 turned upside down, and the target memory moved off the grid.
set table [$block findInst u_playback.u_playback_table1.u_macro]
$table setPlacementStatus PLACED
$table setOrient R180

set target [$block findInst u_corrector.u_target_memory.u_macro]
lassign [$target getLocation] x y
$target setPlacementStatus PLACED
$target setLocation [expr {$x + 1}] $y
