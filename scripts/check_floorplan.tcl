foreach name {INPUT_DB SCAN_CHAINS SETTINGS FLOW_DIR REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]

# The flow's settings are read into a namespace of their own.
namespace eval settings {
    source $::env(SETTINGS)
}

# RESULTS
set report [open $::env(REPORT) w]
set failures 0

# Every fault of a target follows its line, indented.
proc result {target pass figure {faults {}}} {
    global report failures
    set word [expr {$pass ? "PASS" : "FAIL"}]
    if {!$pass} {
        incr failures
    }
    set lines [list [format "%-4s %-22s %s" $word $target $figure]]
    foreach fault $faults {
        lappend lines "     $fault"
    }
    puts [join $lines "\n"]
    puts $report [join $lines "\n"]
}

# A target whose figure cannot be read fails with the reason.
proc check {target body} {
    if {[catch {uplevel 1 $body} message]} {
        result $target 0 "could not be checked: $message"
    }
}

proc um {value} {
    return [format "%.3f" [expr {$value / $::dbu}]]
}

proc rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]
lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy
set rows [$block getRows]
if {![llength $rows]} {
    error "the design has no rows"
}
set site [[lindex $rows 0] getSite]

# Spare cells and their hold cells are counted apart from the function's cells.
set macros {}
set cells {}
set spares {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "BLOCK"} {
        lappend macros $inst
    } elseif {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } elseif {$type ne "CORE_SPACER"} {
        lappend cells $inst
    }
}

# OUTLINE
check "die aspect" {
    set aspect [expr {double($die_ux - $die_lx) / ($die_uy - $die_ly)}]
    set error_pct [expr {100.0 * abs($aspect / 1.6 - 1.0)}]
    result "die aspect" [expr {$error_pct <= 1.0 && $settings::die_aspect == 1.6}] \
        [format "%.4f:1 (target 1.6 within 1%%, off by %.2f%%), setting %s" $aspect $error_pct $settings::die_aspect]
}

check "die area" {
    set die_area [expr {double($die_ux - $die_lx) * ($die_uy - $die_ly) / $dbu / $dbu}]
    result "die area" [expr {$die_area <= 1885000.0}] \
        [format "%.0f um2, %s x %s um (target at most 1885000 um2)" $die_area \
            [um [expr {$die_ux - $die_lx}]] [um [expr {$die_uy - $die_ly}]]]
}

# Each margin is the least whole number of sites or rows that reaches 20 um.
check "core margin" {
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set target [expr {round(20.0 * $dbu)}]
    set margins [list [expr {$core_lx - $die_lx}] [expr {$core_ly - $die_ly}] \
        [expr {$die_ux - $core_ux}] [expr {$die_uy - $core_uy}]]
    set steps [list $step_x $step_y $step_x $step_y]
    set pass [expr {$settings::core_margin == 20.0}]
    foreach margin $margins step $steps {
        if {$margin < $target || $margin >= $target + $step} {
            set pass 0
        }
    }
    result "core margin" $pass [format "west %s, south %s, east %s, north %s um (20 um up to one site or row)" \
        {*}[lmap margin $margins {um $margin}]]
}

check "utilization" {
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set macro_area 0.0
    foreach inst $macros {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set spare_area 0.0
    foreach inst $spares {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double($core_ux - $core_lx) * ($core_uy - $core_ly)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set planned [expr {100.0 * $settings::planned_utilization}]
    result "utilization" [expr {abs($utilization - $planned) <= 1.5}] \
        [format "%.2f%% (target the planned %.1f +-1.5): function cells %.0f um2 and macros %.0f um2 over a core\
            of %.0f um2, setting %s; spares apart: %d cells, %.0f um2, %.2f%% of the core" \
            $utilization $planned [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
            [expr {$core_area / $dbu / $dbu}] $settings::planned_utilization [llength $spares] \
            [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / $core_area}]]
}

# MACRO ROWS
# North row, west to east: drive memory, playback tables 0 and 1, upright. South row:
# capture banks 0 and 1, mirrored about x. The target memory stands alone in the west
# column, also mirrored about x.
proc find_macro {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

set north_patterns {*u_drive_memory.u_macro *u_playback_table0.u_macro *u_playback_table1.u_macro}
set south_patterns {*u_capture_bank0.u_macro *u_capture_bank1.u_macro}
set west_patterns {*u_target_memory.u_macro}
set rows_expected [list north R0 $north_patterns south MX $south_patterns]
set grid [$tech getManufacturingGrid]
set row_height [$site getHeight]
set site_width [$site getWidth]

foreach {row orientation patterns} $rows_expected {
    check "macro row $row" {
        set faults {}
        set previous_ux $core_lx
        set names {}
        foreach pattern $patterns {
            set inst [find_macro $pattern]
            lassign [rect [$inst getBBox]] lx ly ux uy
            lappend names "[$inst getName] [$inst getOrient] ([um $lx], [um $ly])"
            if {[$inst getOrient] ne $orientation} {
                lappend faults "[$inst getName] is [$inst getOrient]"
            }
            if {$lx < $previous_ux} {
                lappend faults "[$inst getName] is not east of its west neighbour"
            }
            set previous_ux $ux
            # Rows sit on their core edge, north ones within a row of it after snapping.
            if {$row eq "south" && $ly != $core_ly} {
                lappend faults "[$inst getName] is [um [expr {$ly - $core_ly}]] um off the south core edge"
            }
            if {$row eq "north" && ($uy > $core_uy || $core_uy - $uy >= $row_height)} {
                lappend faults "[$inst getName] is [um [expr {$core_uy - $uy}]] um off the north core edge"
            }
        }
        # The east macro of each row is on the east core edge, within a site.
        if {$core_ux - $previous_ux >= $site_width} {
            lappend faults "the east macro is [um [expr {$core_ux - $previous_ux}]] um off the east core edge"
        }
        result "macro row $row" [expr {![llength $faults]}] \
            [expr {[llength $faults] ? [join $faults "; "] : [join $names ", "]}] $faults
    }
}

# The west column starts above the clock corner's rows and the halo over them, and keeps
# the channel from the south row wherever the two share rows.
check "macro column west" {
    set faults {}
    set names {}
    set corner_top [expr {$core_ly + $settings::corner_rows * $row_height + round($settings::macro_halo * $dbu)}]
    set channel [expr {round($settings::macro_channel * $dbu)}]
    set south_lx $core_ux
    set south_uy $core_ly
    set south_name ""
    foreach pattern $south_patterns {
        set inst [find_macro $pattern]
        lassign [rect [$inst getBBox]] lx ly ux uy
        if {$lx < $south_lx} {
            set south_lx $lx
            set south_name [$inst getName]
        }
        set south_uy [expr {max($south_uy, $uy)}]
    }
    set previous_uy $corner_top
    set column_ly $core_uy
    set column_ux $core_lx
    foreach pattern $west_patterns {
        set inst [find_macro $pattern]
        lassign [rect [$inst getBBox]] lx ly ux uy
        lappend names "[$inst getName] [$inst getOrient] ([um $lx], [um $ly])"
        if {[$inst getOrient] ne "MX"} {
            lappend faults "[$inst getName] is [$inst getOrient]"
        }
        if {$lx != $core_lx} {
            lappend faults "[$inst getName] is [um [expr {$lx - $core_lx}]] um off the west core edge"
        }
        if {$ly < $previous_uy} {
            lappend faults "[$inst getName] starts [um [expr {$ly - $core_ly}]] um above the south core edge,\
                under the [um [expr {$previous_uy - $core_ly}]] um of the clock corner's $settings::corner_rows rows\
                and the halo"
        }
        set previous_uy $uy
        set column_ly [expr {min($column_ly, $ly)}]
        set column_ux [expr {max($column_ux, $ux)}]
        if {$ly < $south_uy && $south_lx - $ux < $channel} {
            lappend faults "[$inst getName] leaves [um [expr {$south_lx - $ux}]] um to $south_name,\
                short of the $settings::macro_channel um channel"
        }
    }
    set figure [format "%s, bottom %s um above the south core edge (at least %s), %s um to %s" \
        [join $names ", "] [um [expr {$column_ly - $core_ly}]] [um [expr {$corner_top - $core_ly}]] \
        [um [expr {$south_lx - $column_ux}]] $south_name]
    result "macro column west" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults "; "] : $figure}] $faults
}

check "macro legality" {
    set faults {}
    if {[llength $macros] != 6} {
        lappend faults "[llength $macros] macros instead of 6"
    }
    set checked {}
    foreach inst $macros {
        lassign [$inst getLocation] x y
        lassign [rect [$inst getBBox]] lx ly ux uy
        if {$x % $grid || $y % $grid} {
            lappend faults "[$inst getName] at ([um $x], [um $y]) is off the [um $grid] um grid"
        }
        if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
            lappend faults "[$inst getName] lies outside the core"
        }
        foreach other $checked {
            lassign [rect [$other getBBox]] olx oly oux ouy
            if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
                lappend faults "[$inst getName] overlaps [$other getName]"
            }
        }
        lappend checked $inst
    }
    result "macro legality" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults "; "] : "[llength $macros] macros on the [um $grid] um grid, inside the core, no overlap"}] $faults
}

# KEEP-OUTS
# A macro's pin face is the edge that its signal pins lie nearest to. No cell may come
# within 40 um of a macro, except within 10 um on the pin face, where the halo may be
# 10 to 15 um.
proc pin_face {inst} {
    lassign [rect [$inst getBBox]] lx ly ux uy
    set sums {south 0.0 north 0.0 west 0.0 east 0.0}
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [rect [$iterm getBBox]] plx ply pux puy
        set x [expr {($plx + $pux) / 2.0}]
        set y [expr {($ply + $puy) / 2.0}]
        dict set sums south [expr {[dict get $sums south] + $y - $ly}]
        dict set sums north [expr {[dict get $sums north] + $uy - $y}]
        dict set sums west [expr {[dict get $sums west] + $x - $lx}]
        dict set sums east [expr {[dict get $sums east] + $ux - $x}]
        incr count
    }
    if {!$count} {
        error "[$inst getName] has no signal pins"
    }
    return [lindex [lsort -real -stride 2 -index 1 $sums] 0]
}

check "macro pin faces" {
    set faults {}
    set faces {}
    foreach {row orientation patterns} [concat $rows_expected [list west MX $west_patterns]] {
        set wanted [expr {$row eq "north" ? "south" : "north"}]
        foreach pattern $patterns {
            set inst [find_macro $pattern]
            set face [pin_face $inst]
            dict set faces [$inst getName] $face
            if {$face ne $wanted} {
                lappend faults "[$inst getName] has its pins on the $face face"
            }
        }
    }
    result "macro pin faces" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults "; "] : "north row pins face south, south row and west column pins face north"}] $faults
}

check "halos" {
    set side_halo [expr {round(40.0 * $dbu)}]
    set pin_halo [expr {round(10.0 * $dbu)}]
    set pin_clearance {}
    set side_clearance {}
    set faults {}
    foreach inst $macros {
        lassign [rect [$inst getBBox]] lx ly ux uy
        set face [pin_face $inst]
        set nearest_pin inf
        set nearest_side inf
        foreach cell [concat $cells $spares] {
            lassign [rect [$cell getBBox]] clx cly cux cuy
            set dx [expr {max(0, $lx - $cux, $clx - $ux)}]
            set dy [expr {max(0, $ly - $cuy, $cly - $uy)}]
            if {$dx >= $side_halo || $dy >= $side_halo} {
                continue
            }
            set on_pin_face [switch $face {
                south {expr {$cuy <= $ly}}
                north {expr {$cly >= $uy}}
                west {expr {$cux <= $lx}}
                east {expr {$clx >= $ux}}
            }]
            if {$on_pin_face} {
                set distance [expr {$face in {south north} ? $dy : $dx}]
                if {$distance < $nearest_pin} {
                    set nearest_pin $distance
                }
                if {$distance < $pin_halo} {
                    lappend faults "[$cell getName] [um $distance] um from the pin face of [$inst getName]"
                }
            } else {
                set distance [expr {max($dx, $dy)}]
                if {$distance < $nearest_side} {
                    set nearest_side $distance
                }
                lappend faults "[$cell getName] [um $distance] um from [$inst getName]"
            }
        }
        lappend pin_clearance $nearest_pin
        lappend side_clearance $nearest_side
    }
    set setting_pass [expr {$settings::macro_halo >= 40.0 && $settings::macro_pin_halo >= 10.0 && $settings::macro_pin_halo <= 15.0}]
    set nearest [lindex [lsort -real $pin_clearance] 0]
    set figure [format "nearest cell on a pin face %s um, %d cells inside a halo, settings %s and %s um" \
        [expr {$nearest eq "inf" ? "none within 40" : [um $nearest]}] [llength $faults] \
        $settings::macro_halo $settings::macro_pin_halo]
    if {[llength $faults]} {
        append figure ": " [join [lrange $faults 0 2] "; "]
    }
    result "halos" [expr {![llength $faults] && $setting_pass}] $figure $faults
}

# READ REGISTERS
# A read register is a flop whose D pin is reached from an SRAM output through buffers
# and inverters only, as the placement step traces it. Each must lie within
# read_register_reach of its pin, measured from the pin's centre to the register's origin.
# Detailed placement may push a register that the placement step put back at the reach,
# so 20 um is allowed on top of the setting.
check "read registers" {
    if {![info exists settings::read_register_reach]} {
        error "the settings have no read_register_reach"
    }
    set allowance 20.0
    set limit [expr {($settings::read_register_reach + $allowance) * $dbu}]
    set distances {}
    set summary {}
    foreach inst $macros {
        set readers {}
        set worst 0.0
        set connected 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            incr connected
            lassign [rect [$iterm getBBox]] plx ply pux puy
            set pin_x [expr {($plx + $pux) / 2.0}]
            set pin_y [expr {($ply + $puy) / 2.0}]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set queue [list [$iterm getNet]]
            set seen {}
            while {[llength $queue]} {
                set queue [lassign $queue net]
                if {[dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isOutputSignal]} {
                        continue
                    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                        foreach output [[$load getInst] getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend queue [$output getNet]
                            }
                        }
                    } elseif {[[$load getMTerm] getName] eq "D" && [$master isSequential]} {
                        set reader [$load getInst]
                        lassign [$reader getLocation] x y
                        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                        dict set readers [$reader getName] 1
                        set worst [expr {max($worst, $distance)}]
                        lappend distances [list [$reader getName] $pin $distance]
                    }
                }
            }
        }
        if {!$connected} {
            lappend summary "[$inst getName] no connected outputs"
            continue
        }
        if {![dict size $readers]} {
            error "no read register found for the $connected connected outputs of [$inst getName]"
        }
        lappend summary "[$inst getName] [dict size $readers] registers, worst [um $worst] um"
    }
    if {![llength $distances]} {
        error "no SRAM output drives a read register"
    }

    set faults {}
    foreach entry [lsort -real -decreasing -index 2 $distances] {
        lassign $entry name pin distance
        if {$distance <= $limit} {
            break
        }
        lappend faults "$name [um $distance] um from $pin"
    }
    set figure [format "at most %s um (reach %s plus %s for legalization): %s" [um $limit] \
        $settings::read_register_reach $allowance [join $summary ", "]]
    if {[llength $faults]} {
        set figure "[llength $faults] beyond [um $limit] um, worst [lindex $faults 0]; $figure"
    }
    result "read registers" [expr {![llength $faults]}] $figure [lrange $faults 0 9]
}

# PINS
# Each port's edge and its span along that edge come from its name and the macros. The
# span is checked at the pin's centre, and the layer follows the edge.
check "pin sides" {
    set north_row [lmap pattern $north_patterns {find_macro $pattern}]
    set south_row [lmap pattern $south_patterns {find_macro $pattern}]
    set west_column [lmap pattern $west_patterns {find_macro $pattern}]
    set halo [expr {round($settings::macro_halo * $dbu)}]

    set south_lx $core_ux
    set south_uy $core_ly
    foreach inst $south_row {
        set south_lx [expr {min($south_lx, [[$inst getBBox] xMin])}]
        set south_uy [expr {max($south_uy, [[$inst getBBox] yMax])}]
    }
    set north_ly $core_uy
    foreach inst $north_row {
        set north_ly [expr {min($north_ly, [[$inst getBBox] yMin])}]
    }
    set column_uy $core_ly
    foreach inst $west_column {
        set column_uy [expr {max($column_uy, [[$inst getBBox] yMax])}]
    }
    set corner_end [expr {$core_lx + round($settings::clock_pin_span * $dbu)}]
    set gap_lx [[lindex $north_row 0] getBBox]
    set gap_ux [[lindex $north_row 1] getBBox]
    set band_low [expr {$south_uy + $halo}]
    set band_high [expr {$north_ly - $halo}]
    set band_middle [expr {($band_low + $band_high) / 2}]

    # patterns, edge, span along it, and what the span is
    set regions [list \
        {clk_* rst_*} south $core_lx $corner_end "the clock corner" \
        {scan_* test_mode} south $core_lx $south_lx "the span west of the south row" \
        {tmr_*} north [$gap_lx xMax] [$gap_ux xMin] "the gap of the north row" \
        {cfg_*} west [expr {$column_uy + $halo}] $north_ly "the span above the west column's halo" \
        {dac_*} east $band_middle $band_high "the upper half of the band" \
        {adc_*} east $band_low $band_middle "the lower half of the band" \
    ]

    set faults {}
    set layer_faults {}
    set counted 0
    set corner_reach $core_lx
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set wanted ""
        foreach {patterns edge low high label} $regions {
            foreach pattern $patterns {
                if {$wanted eq "" && [string match $pattern $name]} {
                    set wanted [list $edge $low $high $label]
                }
            }
        }
        if {$wanted eq ""} {
            lappend faults "$name has no side target"
            continue
        }
        lassign $wanted wanted_edge low high label
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            lappend faults "$name has no pin shape"
            continue
        }
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                lassign [rect $box] lx ly ux uy
                set layer [[$box getTechLayer] getName]
                set edge ""
                if {$ly == $die_ly} {
                    set edge south
                } elseif {$uy == $die_uy} {
                    set edge north
                } elseif {$lx == $die_lx} {
                    set edge west
                } elseif {$ux == $die_ux} {
                    set edge east
                }
                set along [expr {$wanted_edge in {north south} ? ($lx + $ux) / 2 : ($ly + $uy) / 2}]
                if {$edge ne $wanted_edge} {
                    lappend faults "$name on the [expr {$edge eq "" ? "inside" : $edge}] edge at ([um $lx], [um $ly])"
                } elseif {$along < $low || $along > $high} {
                    lappend faults "$name outside $label on the $edge edge, at [um $along] um ([um $low] to [um $high] um)"
                }
                if {[string match clk_* $name] || [string match rst_* $name]} {
                    set corner_reach [expr {max($corner_reach, $along)}]
                }
                set wanted_layer [expr {$edge in {north south} ? "Metal2" : "Metal3"}]
                if {$layer ne $wanted_layer} {
                    lappend layer_faults "$name on $layer"
                }
            }
        }
        incr counted
    }
    set figure [format "%d ports in their spans, clocks and resets up to %s um east of the core's west corner\
        (at most %s), cfg_* from %s to %s um" $counted [um [expr {$corner_reach - $core_lx}]] \
        $settings::clock_pin_span [um [expr {$column_uy + $halo}]] [um $north_ly]]
    if {[llength $faults]} {
        set figure "[llength $faults] misplaced: [join [lrange $faults 0 2] {; }]"
    }
    result "pin sides" [expr {![llength $faults] && $counted}] $figure $faults
    set setting_pass [expr {$settings::pin_layer_vertical eq "Metal2" && $settings::pin_layer_horizontal eq "Metal3"}]
    result "pin layers" [expr {![llength $layer_faults] && $setting_pass}] \
        [expr {[llength $layer_faults] ? "[llength $layer_faults] wrong: [join [lrange $layer_faults 0 2] {; }]" :
            "Metal2 north and south, Metal3 east and west, settings $settings::pin_layer_vertical and $settings::pin_layer_horizontal"}] \
        $layer_faults
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5: in the flow's layer settings, on pins and on any
# wire already routed. No shape of the supply grid is on TopMetal2.
check "routing layers" {
    set top_level [[$tech findLayer Metal5] getRoutingLevel]
    set faults {}
    set settings_found 0
    foreach file [glob -nocomplain [file join $::env(FLOW_DIR) *.tcl]] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        foreach {line} [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
            foreach {- kind low high} [regexp -all -inline {(-signal|-clock)\s+(\S+)-(\S+)} $line] {
                incr settings_found
                set layer [$tech findLayer $high]
                if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
                    lappend faults "[file tail $file] routes $kind up to $high"
                }
            }
        }
    }
    if {!$settings_found} {
        lappend faults "no set_routing_layers range found in $::env(FLOW_DIR)"
    }

    set wired 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr wired
        $decoder begin $wire
        while {[set opcode [$decoder next]] ne "END_DECODE"} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend faults "[$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend faults "pin [$bterm getName] is on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set name [[$box getTechLayer] getName]
                if {$name ni $supply_layers} {
                    lappend supply_layers $name
                }
            }
        }
    }
    if {"TopMetal2" in $supply_layers} {
        lappend faults "the supply grid has shapes on TopMetal2"
    }
    result "routing layers" [expr {![llength $faults]}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 2] "; "] :
            "$settings_found flow ranges up to Metal5, $wired routed signal nets, supply on [join [lsort $supply_layers] {, }]"}] \
        $faults
}

# SCAN CHAINS
# Chains 0 to 6 shift on clk_dsp and chain 7 on clk_cfg. Sources are traced back through
# buffers, inverters and clock gates, and an odd count of inverters is named.
set source_cache {}
proc source_of {net through} {
    set key "[$net getName] $through"
    if {[dict exists $::source_cache $key]} {
        return [dict get $::source_cache $key]
    }
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set found ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set found "port [$bterm getName]"
            }
        }
        if {$found ne ""} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            set found "undriven [$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input ""
        foreach {pattern pin inverting} $through {
            if {[regexp $pattern $master]} {
                set input $pin
                set inverted [expr {$inverted ^ $inverting}]
            }
        }
        if {$input eq ""} {
            set found "[$inst getName]/[[$driver getMTerm] getName]"
            break
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            set found "open [$inst getName]/$input"
            break
        }
    }
    if {$inverted} {
        append found " inverted"
    }
    dict set ::source_cache $key $found
    return $found
}

set data_path {^sg13g2_buf_ A 0 ^sg13g2_dlygate A 0 ^sg13g2_inv_ A 1}
set clock_path {^sg13g2_buf_ A 0 ^sg13g2_inv_ A 1 ^sg13g2_s?lgcp_ CLK 0}

check "scan chains" {
    set handle [open $::env(SCAN_CHAINS)]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $lines 0] ne "chain\tclock\tposition\tinstance"} {
        error "$::env(SCAN_CHAINS) has no header line"
    }
    set chains {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line "\t"]
        if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 0]] ||
            ![string is integer -strict [lindex $fields 2]]} {
            error "line $number of $::env(SCAN_CHAINS) cannot be read: $line"
        }
        lassign $fields chain clock position name
        dict lappend chains $chain [list $position $clock $name]
    }

    set faults {}
    set flops {}
    foreach inst $cells {
        if {[regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] 0
        }
    }
    set first_stages 0
    foreach name [dict keys $flops] {
        if {[string match $settings::first_stage_pattern $name]} {
            incr first_stages
        }
    }
    if {!$first_stages} {
        lappend faults "no flop matches the first-stage pattern $settings::first_stage_pattern"
    }

    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set clock [expr {$chain < 7 ? "clk_dsp" : "clk_cfg"}]
        if {![dict exists $chains $chain]} {
            lappend faults "chain $chain is missing"
            continue
        }
        set entries [lsort -integer -index 0 [dict get $chains $chain]]
        dict set lengths $chain [llength $entries]
        set previous "port scan_in\[$chain\]"
        set index 0
        foreach entry $entries {
            lassign $entry position entry_clock name
            if {$position != $index} {
                lappend faults "chain $chain has position $position where $index belongs"
            }
            incr index
            if {$entry_clock ne $clock} {
                lappend faults "chain $chain lists $name on $entry_clock"
            }
            if {![dict exists $flops $name]} {
                lappend faults "chain $chain lists $name, which is no flop of the design"
                continue
            }
            dict incr flops $name
            set inst [$block findInst $name]
            set clock_net [[$inst findITerm CLK] getNet]
            set clock_source [expr {$clock_net eq "NULL" ? "open" : [source_of $clock_net $clock_path]}]
            if {$clock_source ne "port $clock"} {
                lappend faults "$name in chain $chain is clocked from $clock_source"
            }
            set scan_net [[$inst findITerm SCD] getNet]
            set scan_source [expr {$scan_net eq "NULL" ? "open" : [source_of $scan_net $data_path]}]
            if {$scan_source ne $previous} {
                lappend faults "$name in chain $chain shifts from $scan_source, not $previous"
            }
            set enable_net [[$inst findITerm SCE] getNet]
            set enable_source [expr {$enable_net eq "NULL" ? "open" : [source_of $enable_net $data_path]}]
            if {$enable_source ne "port scan_en"} {
                lappend faults "$name has its scan enable from $enable_source"
            }
            set previous "$name/Q"
        }
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set out_source [expr {$out_net eq "NULL" ? "open" : [source_of $out_net $data_path]}]
        if {$out_source ne $previous} {
            lappend faults "scan_out\[$chain\] is driven from $out_source, not $previous"
        }
        set last [lindex $entries end 2]
        if {[string match $settings::first_stage_pattern $last]} {
            lappend faults "chain $chain ends on the synchronizer first stage $last"
        }
    }
    foreach chain [dict keys $chains] {
        if {$chain < 0 || $chain > 7} {
            lappend faults "chain $chain is not one of 0 to 7"
        }
    }
    set missing 0
    set repeated 0
    dict for {name count} $flops {
        if {$count == 0} {
            incr missing
            if {$missing <= 3} {
                lappend faults "$name is in no chain"
            }
        } elseif {$count > 1} {
            incr repeated
            lappend faults "$name is in $count chain places"
        }
    }
    if {$missing > 3} {
        lappend faults "[expr {$missing - 3}] more flops are in no chain"
    }
    set dsp_lengths [lmap chain {0 1 2 3 4 5 6} {expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}}]
    set spread [expr {[tcl::mathfunc::max {*}$dsp_lengths] - [tcl::mathfunc::min {*}$dsp_lengths]}]
    if {$spread > 1} {
        lappend faults "clk_dsp chains differ by $spread flops"
    }
    if {$settings::dsp_chain_count != 7} {
        lappend faults "the settings ask for $settings::dsp_chain_count clk_dsp chains"
    }
    set figure [format "%d flops, clk_dsp chains %s (spread %d), clk_cfg chain %s" [dict size $flops] \
        [join $dsp_lengths /] $spread [expr {[dict exists $lengths 7] ? [dict get $lengths 7] : 0}]]
    if {[llength $faults]} {
        append figure ": [llength $faults] faults, such as [lindex $faults 0]"
    }
    result "scan chains" [expr {![llength $faults]}] $figure $faults
}

close $report
if {$failures} {
    puts "floorplan and scan: $failures targets failed"
    exit 1
}
puts "floorplan and scan: all targets met"
