# READ REGISTERS
# Global placement prices wires by their bounding box and sees no macro in the way, so it
# put seven of the target memory's read registers in the clock corner under the macro,
# 250 to 310 um of routing from their pins (review RC-03). A read register further than
# read_register_reach from its pin goes back behind the pin, just outside the pin band, and
# detailed placement legalizes it.
set moved_readers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set north [expr {$pin_y - [$box yMin] > [$box yMax] - $pin_y}]
        set queue [list [$iterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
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
                    if {abs($x - $pin_x) + abs($y - $pin_y) <= $read_register_reach * $dbu} {
                        continue
                    }
                    set band [expr {int(($macro_pin_halo + 2.0) * $dbu)}]
                    set y [expr {$north ? [$box yMax] + $band : [$box yMin] - $band - [$master getHeight]}]
                    $reader setLocation $pin_x $y
                    incr moved_readers
                }
            }
        }
    }
}
puts "read registers: $moved_readers moved back behind their SRAM pins"
