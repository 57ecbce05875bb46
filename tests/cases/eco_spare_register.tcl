# A metal-only trial on a routed final database: the spare flop nearest the read pins of
# capture bank 0 goes onto the nearest ungated clk_dsp leaf with room, with the kept clock
# set under dont_touch. Its D and reset stay on their hold net, so the function is the same.
source flow/setup.tcl
source flow/reports.tcl
source flow/scenes.tcl
source flow/eco_queries.tcl
eval $::env(LAYOUT_PRESETS)
define_scenes $repair_modes $repair_corners
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set final $::env(FINAL_DIR)
file mkdir $final $::env(REPORT_DIR)

# KEPT CLOCK SET
keep_clock_set clk_dsp
set kept {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} {
        lappend kept [$net getName]
    }
}

# SPARE FLOP
# The read pin face is the middle of the port A data outputs.
set macro [$block findInst u_capture.u_capture_bank0.u_macro]
if {$macro eq "NULL"} {
    error "ECO: no capture bank 0 macro"
}
set read_pins {}
foreach iterm [$macro getITerms] {
    if {[string match {A_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend read_pins $iterm
    }
}
if {![llength $read_pins]} {
    error "ECO: capture bank 0 has no connected read data pin"
}
set x 0
set y 0
foreach iterm $read_pins {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set face [list [expr {$x / [llength $read_pins]}] [expr {$y / [llength $read_pins]}]]
set flop [nearest_spare flop $face]
set clock_pin [$flop findITerm CLK]
set hold_net [$clock_pin getNet]
set leaf [ungated_leaf clk_dsp [$flop getLocation] $clock_cluster_size]
if {[$leaf getName] in $kept} {
    error "ECO: leaf [$leaf getName] is in the kept clock set"
}
puts "ECO: read pin face at [expr {[lindex $face 0] / $dbu}] [expr {[lindex $face 1] / $dbu}] um,\
    spare [$flop getName] at [lmap value [$flop getLocation] {expr {$value / $dbu}}] um"
puts "ECO: [$flop getName]/CLK from [$hold_net getName] to [$leaf getName] ([sink_count $leaf] sinks)"

# EDIT
# The hold net loses its wire, whose branch to the clock pin would short the leaf. The
# leaf keeps its wire, and the router adds the branch to the new pin.
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
global_route -start_incremental
$clock_pin disconnect
$clock_pin connect $leaf
if {[$hold_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$hold_net getWire]
}
global_route -end_incremental
set touched [list [$hold_net getName] [$leaf getName]]

# ROUTING
detailed_route -first_nets $kept -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    error "the trial's detailed route left $violations violations, listed in $::env(REPORT_DIR)/eco_drc.rpt"
}

# CHECKS
global_connect
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved || [dict size $places] != [llength [$block getInsts]]} {
    error "ECO: $moved cells moved, [expr {[llength [$block getInsts]] - [dict size $places]}] added"
}
source flow/check_supply.tcl
check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt
set antenna_violations [ant::antenna_violation_count]
detailed_route -check_only -output_drc $::env(REPORT_DIR)/final_drc.rpt
set route_violations [detailed_route_num_drvs]
set wiring_faults [check_wiring]
puts "ECO checks: $antenna_violations antenna violations, $route_violations routing violations,\
    $wiring_faults wiring faults"
if {$antenna_violations || $route_violations || $wiring_faults} {
    error "the trial's layout breaks antenna, routing or wiring rules"
}

# DATABASE, DEF AND NETLIST
write_lines $final/eco_nets.txt [lsort $touched]
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells $fill_cells $final/final.v
