# PIN REGIONS
# Regions follow the macro rows: the south-west corner below the clock root, the tmr gap
# in the north row, and the logic band on the east and west edges.
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $args"
    }
    return [lsort -dictionary $names]
}

proc span {low high} {
    return [format "%.3f-%.3f" [expr {double($low) / $::dbu}] [expr {double($high) / $::dbu}]]
}

set south_row_top 0
foreach inst [concat $south_west $south_east] {
    set south_row_top [expr {max($south_row_top, [[$inst getBBox] yMax])}]
}
set north_row_bottom $core_uy
set north_gap_low $core_lx
set north_gap_high $core_ux
foreach inst $north_west {
    set north_gap_low [expr {max($north_gap_low, [[$inst getBBox] xMax])}]
}
foreach inst [concat $north_west $north_east] {
    set north_row_bottom [expr {min($north_row_bottom, [[$inst getBBox] yMin])}]
}
foreach inst $north_east {
    set north_gap_high [expr {min($north_gap_high, [[$inst getBBox] xMin])}]
}
set south_free_high $core_ux
foreach inst [concat $south_west $south_east] {
    set south_free_high [expr {min($south_free_high, [[$inst getBBox] xMin])}]
}
set band_low [expr {$south_row_top + $halo}]
set band_high [expr {$north_row_bottom - $halo}]
set band_middle [expr {($band_low + $band_high) / 2}]

# Clock and reset pins sit at the west end of the south edge, beside the chip's clock pad,
# and the test pins follow them east, short of the first south row macro.
set corner_end [expr {$core_lx + int($clock_pin_span * $dbu)}]
set_io_pin_constraint -region bottom:[span $core_lx $corner_end] \
    -pin_names [ports clk_dsp clk_cfg rst_dsp_n rst_cfg_n]
set_io_pin_constraint -region bottom:[span $corner_end [expr {$south_free_high - $halo}]] \
    -pin_names [ports scan_en test_mode scan_in* scan_out*]

set_io_pin_constraint -region top:[span $north_gap_low $north_gap_high] -pin_names [ports tmr_*]
set_io_pin_constraint -region left:[span $band_low $band_high] -pin_names [ports cfg_*]
set_io_pin_constraint -region right:[span $band_middle $band_high] -pin_names [ports dac_*]
set_io_pin_constraint -region right:[span $band_low $band_middle] -pin_names [ports adc_*]

# PIN PLAN
# The chip's LEF holds the pins of release 1.0. The regions above placed them then, and
# since the pin placer follows the netlist, every signal pin now goes back to its place in
# the plan that was read off release 1.0's layout. Each port must have exactly one row.
if {$pin_plan eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -min_distance 2 -min_distance_in_tracks
} else {
    set plan [open $pin_plan]
    set planned {}
    while {[gets $plan line] >= 0} {
        if {[string match "#*" $line] || [string match "pin\t*" $line]} {
            continue
        }
        lassign [split $line \t] name direction layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin plan names $name, which is no port"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $width $height] -placed_status
        lappend planned $name
    }
    close $plan
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[lsearch -exact $planned $name] < 0} {
            error "port $name has no place in the pin plan"
        }
    }
    puts "pins: [llength $planned] signal pins placed from $pin_plan"
}
