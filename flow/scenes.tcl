# SCENES
# One scene for each mode and corner, timed together. The setup has read one corner's
# libraries, the others are read here before the first scene is made, and each mode reads
# the constraints with the clocks propagated through the built tree.
proc define_scenes {modes corners} {
    foreach corner $corners {
        if {$corner ne $::setup_corner} {
            foreach lib $::env([string toupper $corner]_LIBS) {
                read_liberty $lib
            }
        }
    }
    set ::clock_tree_built 1
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS)
        }
        set ::env(MODE) $mode
        read_sdc -mode $mode $::env(SDC)
    }
    set ::scene_modes $modes
}

# HOLD REPAIR
# The SRAM inputs get a larger margin than the rest, through a hold uncertainty on the SRAM
# clock pins that is taken off again after the repair.
proc repair_hold {margin sram_uncertainty} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[string match *_CLK [[$iterm getMTerm] getName]]} {
                    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
    }
    foreach mode $::scene_modes {
        set_mode $mode
        set_clock_uncertainty -hold $sram_uncertainty $pins
    }
    repair_timing -hold -hold_margin $margin
    foreach mode $::scene_modes {
        set_mode $mode
        unset_clock_uncertainty -hold $pins
    }
}
