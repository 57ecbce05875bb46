# MACRO PLACEMENT
# The SRAM pins lie on the bottom edge of each LEF. North row macros stay upright (R0) so
# that their pins face south, and south row macros are mirrored about x (MX) so that their
# pins face north, both into the logic band between the rows.
proc snap_down {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Each macro of a row is flush with its core edge, so that no row is left outside it.
proc row_y {inst edge} {
    global core_ly core_uy row_height
    if {$edge eq "south"} {
        return $core_ly
    }
    return [snap_down [expr {$core_uy - [[$inst getMaster] getHeight]}] $core_ly $row_height]
}

proc place_row {west east edge orientation} {
    global core_lx core_ux site_width channel dbu
    set x $core_lx
    foreach inst $west {
        set y [row_y $inst $edge]
        place_macro -macro_name [$inst getName] -exact -orientation $orientation \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set x [expr {$x + [[$inst getMaster] getWidth] + $channel}]
        set x [expr {$core_lx + (($x - $core_lx + $site_width - 1) / $site_width) * $site_width}]
    }
    set x $core_ux
    foreach inst [lreverse $east] {
        set x [snap_down [expr {$x - [[$inst getMaster] getWidth]}] $core_lx $site_width]
        set y [row_y $inst $edge]
        place_macro -macro_name [$inst getName] -exact -orientation $orientation \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set x [expr {$x - $channel}]
    }
}

place_row $north_west $north_east north R0
place_row $south_west $south_east south MX

# WEST COLUMN
# Macros of the west column stand on the west core edge over the clock corner, which keeps
# its rows below their halo, mirrored about x so that their pins face north into the band.
set y [expr {$core_ly + ($corner_rows + int(ceil(double($macro_halo * $dbu) / $row_height))) * $row_height}]
foreach inst $west_column {
    place_macro -macro_name [$inst getName] -exact -orientation MX \
        -location [list [expr {double($core_lx) / $dbu}] [expr {double($y) / $dbu}]]
    set y [expr {$y + [[$inst getMaster] getHeight] + int($macro_pin_halo * $dbu) + int($macro_halo * $dbu)}]
    set y [snap_down [expr {$y + $row_height - 1}] $core_ly $row_height]
}
foreach inst $placed_macros {
    $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# The pin edge keeps the narrow halo and leaves a band of rows there for the per-bit read
# registers and write drivers. The other edges keep the wide halo: rows are cut that far
# on the sides, which also clears the channels between macros, and a hard blockage covers
# the rest.
set halo [expr {int($macro_halo * $dbu)}]
set pin_halo [expr {int($macro_pin_halo * $dbu)}]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_pin_halo

foreach inst $placed_macros {
    set box [$inst getBBox]
    set lx [expr {max($core_lx, [$box xMin] - $halo)}]
    set ux [expr {min($core_ux, [$box xMax] + $halo)}]
    if {[$inst getOrient] eq "R0"} {
        set ly [expr {max($core_ly, [$box yMin] - $pin_halo)}]
        set uy [expr {min($core_uy, [$box yMax] + $halo)}]
    } else {
        set ly [expr {max($core_ly, [$box yMin] - $halo)}]
        set uy [expr {min($core_uy, [$box yMax] + $pin_halo)}]
    }
    odb::dbBlockage_create $block $lx $ly $ux $uy
}

# Macros snap to the site grid towards the west, so the free corner may come out up to a
# few sites short of its setting.
set south_free $core_ux
foreach inst [concat $south_west $south_east] {
    set south_free [expr {min($south_free, [[$inst getBBox] xMin])}]
}
puts [format "free corner at the south-west: %.2f um" [expr {double($south_free - $core_lx) / $dbu}]]
