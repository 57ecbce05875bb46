# One cell 5 um under the pin face of the drive memory, and one 20 um east of capture bank 0.
set drive [[$block findInst u_corrector.u_drive_memory.u_macro] getBBox]
set bank [[$block findInst u_capture.u_capture_bank0.u_macro] getBBox]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    $inst setPlacementStatus PLACED
    if {$moved == 0} {
        $inst setLocation [expr {[$drive xMin] + 100 * $dbu}] [expr {[$drive yMin] - 5 * $dbu - [[$inst getMaster] getHeight]}]
    } else {
        $inst setLocation [expr {[$bank xMax] + 20 * $dbu}] [expr {[$bank yMin] + 50 * $dbu}]
        break
    }
    incr moved
}
