# SUPPLY PINS
# Every supply pin of every instance is on a supply net of its own kind, and each supply
# net is one connected grid that reaches its block pins.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 20} {
                puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_pins} {
    error "$open_pins supply pins are not on a supply net of their kind"
}

# Before placement the grid is checked alone, without the cells.
set grid_options {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set grid_options -floorplanning
        break
    }
}
foreach net {VDD VSS} {
    if {[llength [[$block findNet $net] getBTerms]] == 0} {
        error "$net has no block pin"
    }
    check_power_grid -net $net {*}$grid_options
}
puts "supply pins: all on their nets, VDD and VSS grids connected"
