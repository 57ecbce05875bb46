# Pins on their own edges but outside their spans: rst_dsp_n and scan_en under capture
# bank 0, tmr_marker over playback table 0, cfg_req beside the target memory, adc_valid
# and dac_valid each in the other's half of the east band.
set die [$block getDieArea]
set drive [[$block findInst u_corrector.u_drive_memory.u_macro] getBBox]
set table [[$block findInst u_playback.u_playback_table0.u_macro] getBBox]
set bank [[$block findInst u_capture.u_capture_bank0.u_macro] getBBox]
set target [[$block findInst u_corrector.u_target_memory.u_macro] getBBox]

# Moves a pin along its edge to the given position, on a 10 nm step.
proc move_pin {name edge along} {
    global block die
    set along [expr {$along / 10 * 10}]
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus PLACED
    switch $edge {
        south {set lx [expr {$along - $width / 2}]; set ly [$die yMin]}
        north {set lx [expr {$along - $width / 2}]; set ly [expr {[$die yMax] - $height}]}
        west {set lx [$die xMin]; set ly [expr {$along - $height / 2}]}
        east {set lx [expr {[$die xMax] - $width}]; set ly [expr {$along - $height / 2}]}
    }
    odb::dbBox_create $bpin $layer $lx $ly [expr {$lx + $width}] [expr {$ly + $height}]
}

move_pin rst_dsp_n south [expr {[$bank xMin] - 10 * $dbu}]
move_pin scan_en south [expr {([$bank xMin] + [$bank xMax]) / 2}]
move_pin tmr_marker north [expr {([$table xMin] + [$table xMax]) / 2}]
move_pin cfg_req west [expr {([$target yMin] + [$target yMax]) / 2}]
move_pin adc_valid east [expr {[$drive yMin] - 50 * $dbu}]
move_pin dac_valid east [expr {[$bank yMax] + 50 * $dbu}]
