# The read register of bit 0 of the target memory moved into the clock corner at the
# south-west, 300 um from its pin.
set pin [[$block findInst u_corrector.u_target_memory.u_macro] findITerm {A_DOUT[0]}]
set box [$pin getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

set reader ""
set nets [list [$pin getNet]]
while {$reader eq "" && [llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isOutputSignal]} {
            continue
        } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[[$load getMTerm] getName] eq "D" && [$master isSequential]} {
            set reader [$load getInst]
            break
        }
    }
}
if {$reader eq ""} {
    error "A_DOUT\[0\] of the target memory reaches no read register"
}

set x [[$block getCoreArea] xMin]
$reader setPlacementStatus PLACED
$reader setLocation $x [expr {$pin_y - 300 * $dbu + $pin_x - $x}]
