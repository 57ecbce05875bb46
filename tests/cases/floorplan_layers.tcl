# A TopMetal2 strap on VDD, and a signal wire on TopMetal1 under the north edge.
set die [$block getDieArea]
set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $strap [$tech findLayer TopMetal2] [$die xMin] 100000 [$die xMax] 110000 STRIPE

set net [$block findNet tmr_marker]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set y [expr {[$die yMax] - 20 * $dbu}]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint 800000 $y
$encoder addPoint 900000 $y
$encoder end
