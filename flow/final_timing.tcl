source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# FINAL TIMING
# Every mode at every corner on the extracted parasitics of the final layout.
define_scenes $final_modes $final_corners
foreach corner $final_corners {
    foreach mode $final_modes {
        read_spef -corner ${mode}_$corner [file join $::env(FINAL_DIR) $corner.spef]
    }
}
clock_summary final {clk_dsp clk_cfg}
timing_summary final
