# The DAC registers dragged to the west edge of the core, far from the amplitude array.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string match {u_playback.stage5_dac_data*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [$core xMin] $y
    }
}
