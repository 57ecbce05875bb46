# The target memory upright, 20 um above the south core edge and 10 um west of capture
# bank 0, so that it leaves the west core edge.
set target [$block findInst u_corrector.u_target_memory.u_macro]
set bank [[$block findInst u_capture.u_capture_bank0.u_macro] getBBox]
set core [$block getCoreArea]
$target setPlacementStatus PLACED
$target setOrient R0
$target setLocation [expr {[$bank xMin] - 10 * $dbu - [[$target getMaster] getWidth]}] \
    [expr {[$core yMin] + 20 * $dbu}]
