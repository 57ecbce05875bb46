# clk_dsp moved to the north edge, and dac_valid put on Metal2.
set die [$block getDieArea]
foreach {name layer_name edge} {clk_dsp Metal2 north dac_valid Metal2 east} {
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set lx [$box xMin]
    set ly [$box yMin]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus PLACED
    set layer [$tech findLayer $layer_name]
    if {$edge eq "north"} {
        odb::dbBox_create $bpin $layer $lx [expr {[$die yMax] - $height}] [expr {$lx + $width}] [$die yMax]
    } else {
        odb::dbBox_create $bpin $layer $lx $ly [expr {$lx + $width}] [expr {$ly + $height}]
    }
}
