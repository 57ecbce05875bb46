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
set west_low $band_low
foreach inst $west_column {
    set west_low [expr {max($west_low, [[$inst getBBox] yMax] + $halo)}]
}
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
set_io_pin_constraint -region left:[span $west_low $band_high] -pin_names [ports cfg_*]
set_io_pin_constraint -region right:[span $band_middle $band_high] -pin_names [ports dac_*]
set_io_pin_constraint -region right:[span $band_low $band_middle] -pin_names [ports adc_*]

# PIN PLAN
# The chip's LEF holds release 3.1's pins, which are release 1.0's. The pin placer follows
# the netlist, so the pins are placed from the plan read off release 1.0's layout instead.
# Each edge keeps its pins, their order and their spacing. In the compact outline the
# east and north pins move out to the new die edges, and the west and north groups slide
# along their edge to the middle of their region, in whole tracks. The south group and
# the east group keep their places, since the clock corner and the south row did not move.
proc region_of {side} {
    global core_lx corner_end south_free_high halo north_gap_low north_gap_high west_low band_high band_low
    switch $side {
        south {return [list $core_lx [expr {$south_free_high - $halo}]]}
        north {return [list $north_gap_low $north_gap_high]}
        west {return [list $west_low $band_high]}
        east {return [list $band_low $band_high]}
    }
}

if {$pin_plan eq ""} {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -min_distance 2 -min_distance_in_tracks
} else {
    set plan [open $pin_plan]
    set rows {}
    while {[gets $plan line] >= 0} {
        if {[string match "#*" $line] || [string match "pin\t*" $line]} {
            continue
        }
        lassign [split $line \t] name direction layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "pin plan names $name, which is no port"
        }
        if {$layer eq $pin_layer_horizontal} {
            set side [expr {abs($x - $width / 2.0) < 0.001 ? "west" : "east"}]
        } elseif {$layer eq $pin_layer_vertical} {
            set side [expr {abs($y - $height / 2.0) < 0.001 ? "south" : "north"}]
        } else {
            error "pin plan puts $name on $layer"
        }
        lappend rows [list $name $layer $x $y $width $height $side]
    }
    close $plan

    set die_ux [[$block getDieArea] xMax]
    set die_uy [[$block getDieArea] yMax]
    set placed_pins {}
    foreach side {south west north east} {
        set along {}
        foreach row $rows {
            if {[lindex $row 6] eq $side} {
                lappend along [expr {$side in {south north} ? [lindex $row 2] : [lindex $row 3]}]
            }
        }
        if {![llength $along]} {
            error "the pin plan has no pin on the $side edge"
        }
        set low [tcl::mathfunc::min {*}$along]
        set high [tcl::mathfunc::max {*}$along]
        lassign [region_of $side] region_low region_high
        set region_low [expr {$region_low / double($dbu)}]
        set region_high [expr {$region_high / double($dbu)}]
        set pitch [expr {$side in {south north} ? $site_width / double($dbu) : $track_y}]
        set shift 0.0
        if {$side in {west north}} {
            set shift [expr {round((($region_low + $region_high) - ($low + $high)) / 2.0 / $pitch) * $pitch}]
        }
        if {$low + $shift < $region_low || $high + $shift > $region_high} {
            error [format "pins of the %s edge span %.3f to %.3f um, outside their region %.3f to %.3f um" \
                $side [expr {$low + $shift}] [expr {$high + $shift}] $region_low $region_high]
        }
        puts [format "pins: %s edge, %d pins from %.3f to %.3f um, moved %.3f um along the edge" \
            $side [llength $along] [expr {$low + $shift}] [expr {$high + $shift}] $shift]
        foreach row $rows {
            lassign $row name layer x y width height row_side
            if {$row_side ne $side} {
                continue
            }
            switch $side {
                south {set location [list $x $y]}
                north {set location [list [expr {$x + $shift}] [expr {$die_uy / double($dbu) - $height / 2.0}]]}
                west {set location [list $x [expr {$y + $shift}]]}
                east {set location [list [expr {$die_ux / double($dbu) - $width / 2.0}] $y]}
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -placed_status
            lappend placed_pins $name
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[lsearch -exact $placed_pins $name] < 0} {
            error "port $name has no place in the pin plan"
        }
    }
    puts "pins: [llength $placed_pins] signal pins placed from $pin_plan"
}
