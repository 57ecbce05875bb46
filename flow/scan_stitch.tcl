# SCAN CHAINS
# Chains 0 to 6 hold the clk_dsp flops, balanced by length, and chain 7 the clk_cfg flops.
# Flops are ordered along a serpentine over bands of rows, and each clk_dsp chain takes
# the next stretch of that order, so that every chain stays in one part of the core.
set band_height [expr {$scan_band_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {flops} {
    global band_height
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]
}

proc register_insts {clock} {
    set found {}
    foreach cell [all_registers -rise_clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [$::block findInst [get_full_name $cell]]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set dsp_flops [serpentine [register_insts clk_dsp]]
set cfg_flops [serpentine [register_insts clk_cfg]]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[llength $dsp_flops] + [llength $cfg_flops] != $scan_flops} {
    error "of $scan_flops scan flops [llength $dsp_flops] shift on clk_dsp and [llength $cfg_flops] on clk_cfg"
}

set chains {}
set count [llength $dsp_flops]
for {set chain 0} {$chain < $dsp_chain_count} {incr chain} {
    set first [expr {$chain * $count / $dsp_chain_count}]
    set last [expr {($chain + 1) * $count / $dsp_chain_count - 1}]
    lappend chains [list $chain clk_dsp [lrange $dsp_flops $first $last]]
}
lappend chains [list $dsp_chain_count clk_cfg $cfg_flops]

# A synchronizer first stage may sit inside a chain, never at its end, where the crossing
# check would take it for a register that captures scan_out. Where a chain would end on
# one, the last flop that is none takes the end.
proc move_end {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::first_stage_pattern [[lindex $flops $index] getName]]} {
            set last [lindex $flops $index]
            return [concat [lreplace $flops $index $index] [list $last]]
        }
    }
    error "a chain holds only synchronizer first stages"
}

# STITCHING
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]_q"]
        $iterm connect $net
    }
    return $net
}

# The RTL drives scan_out low through a tie cell and buffers, which are removed here.
proc free_output {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "$port has loads inside the block"
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|tie)} $master]} {
            error "$port is driven by [$driver getName] ($master)"
        }
        set input [$driver findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set tie_net [$input getNet]
            $input disconnect
            if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
                set tie [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
        odb::dbInst_destroy $driver
    }
    return $net
}

set chain_file [open $::env(SCAN_CHAINS) w]
puts $chain_file "chain\tclock\tposition\tinstance"
foreach entry $chains {
    lassign $entry chain clock flops
    set flops [move_end $flops]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        puts $chain_file "$chain\t$clock\t$position\t[$inst getName]"
        incr position
    }
    set old_net [free_output "scan_out\[$chain\]"]
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port connect $previous
    odb::dbNet_destroy $old_net
    puts "scan chain $chain on $clock: $position flops, ends at [[lindex $flops end] getName]"
}
close $chain_file
