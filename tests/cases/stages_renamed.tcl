# The DAC registers renamed, so that the playback pipeline loses its last stage.
foreach inst [$block getInsts] {
    if {[regsub {^u_playback\.stage5_} [$inst getName] {u_playback.dac_} name]} {
        $inst rename $name
    }
}
