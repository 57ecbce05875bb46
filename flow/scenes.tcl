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
    time_reset_clears
}

# RESET CLEARS
# Timing leaves out the arcs from a register's clear or preset to its output by default,
# so a reset clear that switches an SRAM address, data or enable pin in mid-cycle would go
# unrepaired. The arcs are timed here in func mode. The clears into the pins of the
# clk_dsp registers and into the ports stay untimed, as they are in sign-off. Such a path
# exists only in the cycle in which the synchronized rst_dsp_n asserts. A clk_dsp register
# that it reaches is either cleared by the same reset and ignores its D pin while the reset
# is asserted, or has no reset and may take any value at that edge, as it may at power-up;
# those that hold a value across the reset (read_data, the exec words) load only through a
# clock gate, whose enable stays timed, and the reset state check shows that no output
# depends on such a value after rst_dsp_n. The SRAM pins, the clock-gate enables and the
# clk_cfg registers keep the clear paths timed. In shift mode the reset pins are held
# inactive, so every clear path stays untimed there.
proc time_reset_clears {} {
    set ::sta_preset_clear_arcs_enabled 1
    set async_pins [all_registers -async_pins]
    foreach pin $async_pins {
        set async([get_full_name $pin]) 1
    }
    foreach mode $::scene_modes {
        set_mode $mode
        set ends [all_outputs]
        if {$mode eq "func"} {
            set cells [all_registers -cells -clock clk_dsp]
        } else {
            set cells [all_registers -cells]
        }
        foreach cell $cells {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                set lib_pin [lindex [get_lib_pins -quiet [get_property $cell ref_name]/[get_property $pin lib_pin_name]] 0]
                if {$lib_pin eq "" || [get_property $lib_pin is_register_clock] || [info exists async([get_full_name $pin])]} {
                    continue
                }
                if {$mode eq "func" && [[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
                    continue
                }
                lappend ends $pin
            }
        }
        set_false_path -through $async_pins -to $ends
    }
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
