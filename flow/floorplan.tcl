source [file join [file dirname [info script]] setup.tcl]

# MACRO ROWS
# Each row holds a west group, packed eastwards from the core's west edge, and an east
# group, packed westwards from its east edge, both in the order listed.
proc macros {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no macro instance matches $pattern"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc row_macros {patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[macros $pattern]
    }
    return $found
}
set north_west [row_macros $north_west_macros]
set north_east [row_macros $north_east_macros]
set south_west [row_macros $south_west_macros]
set south_east [row_macros $south_east_macros]
set west_column [row_macros $west_macros]

set placed_macros [concat $north_west $north_east $south_west $south_east $west_column]
set block_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr block_count
    }
}
if {[llength $placed_macros] != $block_count} {
    error "the macro rows hold [llength $placed_macros] of $block_count macros"
}

# TIE CELLS
# Every tied pin gets a tie cell of its own before the area is counted.
repair_tie_fanout

# AREA
# Cell area counts every flop at the size of its scan twin, which replaces it below.
set cell_area 0.0
set macro_area 0.0
set site ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set area [expr {double([$twin getWidth]) * [$twin getHeight]}]
    }
    set cell_area [expr {$cell_area + $area}]
    if {$site eq "" && [$master getSite] ne "NULL"} {
        set site [$master getSite]
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# OUTLINE
# The die has the set aspect, the core lies the margin inside it on the site grid, and the
# core is the least that gives the set utilization with the flops already scan flops. The
# south row also needs its macros, the channels between them and the free corner for the
# clock root; where that is wider, the core grows and utilization falls.
set margin [expr {int($core_margin * $dbu)}]
set channel [expr {int($macro_channel * $dbu)}]
set grid [$tech getManufacturingGrid]

set core_needed [expr {($cell_area + $macro_area) / $core_utilization}]
set south_width [expr {int($root_space * $dbu) + $channel * ([llength $south_east] - 1)}]
foreach inst [concat $south_west $south_east] {
    set south_width [expr {$south_width + [[$inst getMaster] getWidth]}]
}

set margin_x [expr {int(ceil(double($margin) / $site_width)) * $site_width}]
set margin_y [expr {int(ceil(double($margin) / $row_height)) * $row_height}]

# The row count moves utilization in steps of about a third of a point, so the count whose
# utilization lies nearest the setting is taken, as long as the south row fits.
proc outline {rows} {
    global row_height site_width margin_x margin_y die_aspect grid
    set die_height [expr {$rows * $row_height + 2 * $margin_y}]
    set die_width [expr {int(round($die_aspect * $die_height / $grid)) * $grid}]
    set sites [expr {($die_width - 2 * $margin_x) / $site_width}]
    return [list $die_width $die_height $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
}
# From release 1.1 the outline is that of release 1.0, which the chip's LEF holds, so the
# row count is set and the search below only reports what the area alone would give.
set rows [expr {int(0.9 * sqrt($core_needed / $die_aspect) / $row_height)}]
while {1} {
    lassign [outline $rows] die_width die_height sites core_width core_height
    if {double($core_width) * $core_height >= $core_needed && $core_width >= $south_width} {
        break
    }
    incr rows
}
lassign [outline [expr {$rows - 1}]] - - - smaller_width smaller_height
set smaller_area [expr {double($smaller_width) * $smaller_height}]
if {$smaller_width >= $south_width &&
    $core_needed / $smaller_area - 1.0 < 1.0 - $core_needed / (double($core_width) * $core_height)} {
    incr rows -1
    lassign [outline $rows] die_width die_height sites core_width core_height
}
if {$core_rows ne ""} {
    puts "outline: the area alone would give $rows rows; the set outline has $core_rows"
    set rows $core_rows
    lassign [outline $rows] die_width die_height sites core_width core_height
    if {$core_width < $south_width} {
        error "the set outline is narrower than the south macro row"
    }
}
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

set um [expr {double($dbu)}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [expr {$die_width / $um}] [expr {$die_height / $um}]] \
    -core_area [list [expr {$core_lx / $um}] [expr {$core_ly / $um}] [expr {$core_ux / $um}] [expr {$core_uy / $um}]]

set first_util [expr {100.0 * ($cell_area + $macro_area) / (double($core_width) * $core_height)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
    [expr {$die_width / $um}] [expr {$die_height / $um}] [expr {$core_width / $um}] [expr {$core_height / $um}] $rows $sites]
puts [format "area: cells with scan %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [expr {$cell_area / $um / $um}] [expr {$macro_area / $um / $um}] $first_util]

# TRACKS
# Metal1 to Metal5 tracks follow the cells' pin grid (site width across, Metal1 pitch along
# the rows) rather than the layer pitches.
set track_y [expr {[[$tech findLayer Metal1] getPitch] / $um}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch [expr {$site_width / $um}] -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

source [file join [file dirname [info script]] pdn.tcl]

source [file join [file dirname [info script]] check_macros.tcl]
source [file join [file dirname [info script]] check_supply.tcl]

write_db $::env(OUTPUT_DB)
