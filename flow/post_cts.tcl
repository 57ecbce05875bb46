source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scenes.tcl]
eval $::env(LAYOUT_PRESETS)
define_scenes $repair_modes $repair_corners
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement
timing_summary tree

# SPARES
# The spare groups keep their places from here on. This stage and the next legalize again
# around the buffers that their repairs add, which moved single spares by up to 23 um and
# spread a group past the spare check's 40 um.
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# SETUP AND LIMITS
repair_design
repair_timing -setup -setup_margin $setup_margin

# HOLD
# Both corners and both modes are repaired together, so that the scan shift paths are padded
# too.
repair_hold $hold_margin $sram_hold_uncertainty

# INPUT DIODES
# The chip's wires into the inputs are long and the abstract carries no antenna rule for
# them, so every input gets a diode at the core edge beside its pin.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master input_diode_[string map {[ _ ] {}} [$bterm getName]]]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(OUTPUT_DB)

# REPORTS
estimate_parasitics -placement
clock_summary post_cts {clk_dsp clk_cfg}
timing_summary post_cts
report_design_area
