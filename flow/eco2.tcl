source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] eco_queries.tcl]
eval $::env(LAYOUT_PRESETS)
define_scenes $repair_modes $repair_corners
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set final $::env(FINAL_DIR)
set db [ord::get_db]
set max_fanout $spare_hold_fanout

# TAPS
# The nets that carry the functions that the change needs, found by function in the
# routed netlist (scripts/eco_taps.py): tap, net, polarity, sinks, driver, basis.
set taps {}
set tap_file [open $::env(ECO_TAPS)]
gets $tap_file
while {[gets $tap_file line] >= 0} {
    lappend taps [split $line \t]
}
close $tap_file

# The tap's net of the wanted polarity that can take one more load, driven nearest a place.
# Where only the other polarity has room, a spare inverter makes it beside that net.
proc tap_net {name polarity place} {
    lassign $place x y
    foreach wanted [list $polarity [expr {$polarity eq "true" ? "inverted" : "true"}]] {
        set best {}
        foreach row $::taps {
            lassign $row tap net_name net_polarity
            if {$tap ne $name || $net_polarity ne $wanted} {
                continue
            }
            set net [$::block findNet $net_name]
            if {$net eq "NULL"} {
                error "ECO: tap $name names net $net_name, which the database lacks"
            }
            if {[sink_count $net] >= $::max_fanout} {
                continue
            }
            lassign [[[net_driver $net] getInst] getLocation] net_x net_y
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 1]} {
                set best [list $net $distance]
            }
        }
        if {$best eq {}} {
            continue
        }
        set net [lindex $best 0]
        if {$wanted eq $polarity} {
            return $net
        }
        lassign [take inv [[[net_driver $net] getInst] getLocation] eco2_${name}_$polarity] inverter inverted
        wire $inverter A $net
        return $inverted
    }
    error "ECO: no net of tap $name can take one more load"
}

proc tap_place {name} {
    foreach row $::taps {
        if {[lindex $row 0] eq $name} {
            set net [$::block findNet [lindex $row 1]]
            return [[[net_driver $net] getInst] getLocation]
        }
    }
    error "ECO: no tap $name"
}

# EDITS
# Every net that gains or loses a pin is routed anew, the hold nets that a taken spare
# leaves among them.
set touched {}
set taken {}

# The nearest free spare of a kind, with its output on a new net at once, so that the next
# query sees it taken.
proc take {kind place output_name} {
    set inst [nearest_spare $kind $place]
    lappend ::taken $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list $inst [drive $inst [[$iterm getMTerm] getName] $output_name]]
        }
    }
    error "ECO: spare [$inst getName] has no output"
}

proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched $net
}

proc drive {inst pin name} {
    set net [new_net $name]
    wire $inst $pin $net
    return $net
}

# A register's D pin moves to a new net, which the returned gate output will drive.
proc cut_d {register_name} {
    set register [find_register $register_name]
    set iterm [$register findITerm D]
    set old [$iterm getNet]
    lappend ::touched $old
    $iterm disconnect
    return [list $register $old]
}

global_route -start_incremental

# CLIP EVENT
# An update pass's drive entry saturates: the pass's write strobe of the next cycle and
# the saturation select of drive_next, both in the corrector's stage 4.
set clip_place [tap_place clip]
lassign [take and2 $clip_place eco2_clip_set] set_gate clip_set
wire $set_gate A [tap_net pass_write true $clip_place]
wire $set_gate B [tap_net clip true $clip_place]

# STICKY FLAG
# drive_clipped <= clip_set | (drive_clipped & keep), with keep low for a write of 1 to
# STATUS[10]. A mux with its select on clip_set gives the OR, and one with its 0 input
# left on the hold net gives the AND.
lassign [take flop $clip_place eco2_drive_clipped] flag flag_net
lassign [take mux2 $clip_place eco2_flag_next] next_mux flag_next
lassign [take mux2 $clip_place eco2_flag_hold] hold_mux flag_hold
wire $next_mux S $clip_set
wire $next_mux A1 $clip_set
wire $next_mux A0 $flag_hold
wire $hold_mux A1 $flag_net
wire $flag D $flag_next

set reset_source [lindex [logic_source [[[find_register u_register_bank.overrun_sticky] findITerm RESET_B] getNet]] 0]
wire $flag RESET_B [lindex [nearest_carrier $reset_source [$flag getLocation] $max_fanout 0] 0]
set leaf [ungated_leaf clk_dsp [$flag getLocation] $max_fanout]
wire $flag CLK $leaf
puts "ECO: [$flag getName] clocked by [$leaf getName]"

# STATUS CLEAR
set clear_place [tap_place status_clear]
lassign [take nand2 $clear_place eco2_flag_keep] keep_gate flag_keep
wire $keep_gate A [tap_net status_clear true $clear_place]
set wdata [find_register {u_register_bank.exec_wdata[10]}]
wire $keep_gate B [lindex [nearest_carrier $wdata $clear_place $max_fanout 0] 0]
wire $hold_mux S $flag_keep

# READ DATA
# The read of a register, as the read mux takes it, at the ID or STATUS address. A
# read_data register loads only in such an execution, in a write's (0) and two cycles
# after a memory read (the word), and the new terms leave the last two alone.
set read_place [centre [lmap bit {8 9 10} {find_register "u_register_bank.read_data\[$bit\]"}]]
lassign [take and2 $read_place eco2_id_read] id_gate id_read
wire $id_gate A [tap_net id_address true $read_place]
wire $id_gate B [tap_net register_read true $read_place]
lassign [take and2 $read_place eco2_status_read] status_gate status_read
wire $status_gate A [tap_net status_address true $read_place]
wire $status_gate B [tap_net register_read true $read_place]

# ID[15:8] reads 2: bit 8 clears and bit 9 sets on an ID read.
lassign [cut_d {u_register_bank.read_data[8]}] register old
lassign [take mux2 $read_place eco2_read_data_8] gate new
wire $gate S $id_read
wire $gate A0 $old
wire $register D $new

lassign [cut_d {u_register_bank.read_data[9]}] register old
lassign [take or4 $read_place eco2_read_data_9] gate new
wire $gate A $old
wire $gate B $id_read
wire $register D $new

# STATUS[10] reads the flag.
lassign [cut_d {u_register_bank.read_data[10]}] register old
lassign [take mux2 $read_place eco2_read_data_10] gate new
wire $gate S $status_read
wire $gate A0 $old
wire $gate A1 $flag_net
wire $register D $new

global_connect
set touched [lsort -unique $touched]
foreach net $touched {
    if {[sink_count $net] > $max_fanout} {
        error "ECO: net [$net getName] has [sink_count $net] loads, over the limit of $max_fanout"
    }
}

# ROUTING
# The touched nets lose their wires and are routed again, every other wire stays.
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
if {[detailed_route_num_drvs]} {
    error "the ECO's detailed route left [detailed_route_num_drvs] violations, listed in $::env(REPORT_DIR)/eco_drc.rpt"
}

# ANTENNAS
# The touched nets get the flow's margin on their detailed wires, with bridges alone, so
# that the ECO adds no cell. Every other net is held as it is.
set touched_names [dict create]
foreach net $touched {
    dict set touched_names [$net getName] 1
}
set held {}
foreach net [$block getNets] {
    if {![dict exists $touched_names [$net getName]] && ![$net isSpecial]} {
        lappend held [$net getName]
    }
}
set_dont_touch [get_nets $held]
repair_antennas $antenna_diode -jumper_only -ratio_margin $antenna_route_margin -spare_given
unset_dont_touch [get_nets $held]
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
if {[detailed_route_num_drvs]} {
    error "the ECO's detailed route after the antenna repair left [detailed_route_num_drvs] violations"
}
check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt
if {[ant::antenna_violation_count]} {
    error "the ECO's wires break [ant::antenna_violation_count] antenna rules"
}
global_connect
check_placement -verbose
source [file join [file dirname [info script]] check_supply.tcl]

# DATABASE, DEF AND NETLIST
set spare_table [list "instance\tkind\tgroup\tdrives"]
foreach inst $taken {
    regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind
    set drives ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set drives [[$iterm getNet] getName]
        }
    }
    lappend spare_table [join [list [$inst getName] $kind $group $drives] \t]
}
write_lines $final/eco_spares.tsv $spare_table
write_lines $final/eco_nets.txt [lsort [lmap net $touched {$net getName}]]
set endpoints [list $flag]
foreach bit {8 9 10} {
    lappend endpoints [find_register "u_register_bank.read_data\[$bit\]"]
}
write_lines $final/eco_pins.txt [lmap inst $endpoints {string map {\[ \\[ \] \\]} "[$inst getName]/D"}]
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells $fill_cells $final/final.v
report_design_area
