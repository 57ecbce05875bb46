source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scenes.tcl]
eval $::env(LAYOUT_PRESETS)
define_scenes $repair_modes $repair_corners
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set final $::env(FINAL_DIR)
set db [ord::get_db]

# QUERIES
# Registers keep their RTL names, with a suffix from synthesis and escaped brackets.
proc find_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "${name}\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] registers match $name, where one must"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "ECO: [$inst getName] has no output net"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: net [$net getName] has no driver"
}

proc macro_pin {inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: $inst_name/$pin_name is not connected"
    }
    return $iterm
}

# The cell that makes a net's logic, behind any buffers and inverters that repair put in,
# and the number of inversions on the way.
proc logic_source {net} {
    set inversions 0
    while 1 {
        set inst [[net_driver $net] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            incr inversions
        } else {
            return [list $inst $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The one input pin of a gate whose net carries a register's output, through buffers and
# inverters, with the number of inversions.
proc input_from_register {gate register} {
    set found {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [logic_source [$iterm getNet]] source inversions
        if {$source eq $register} {
            lappend found [list $iterm $inversions]
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] inputs of [$gate getName] carry [$register getName], where one must"
    }
    return [lindex $found 0]
}

# Every net that carries a register's output through buffers and inverters, with the
# number of inversions on the way.
proc carrier_nets {register} {
    set carriers {}
    set queue [list [list [output_net $register] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        lappend carriers $entry
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
                continue
            }
            set next [expr {$inversions + [regexp {^sg13g2_inv_} $master]}]
            lappend queue [list [output_net [$iterm getInst]] $next]
        }
    }
    return $carriers
}

proc sink_count {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

# Of the nets that carry a register, the one driven nearest a place that can take one
# more load within the fanout limit.
proc nearest_carrier {register place max_fanout {either_polarity 1}} {
    lassign $place x y
    set best {}
    set best_distance {}
    foreach entry [carrier_nets $register] {
        lassign $entry net inversions
        if {[sink_count $net] >= $max_fanout || (!$either_polarity && $inversions % 2)} {
            continue
        }
        lassign [[[net_driver $net] getInst] getLocation] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $entry
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "ECO: no net that carries [$register getName] can take one more load"
    }
    return $best
}

proc new_cell {master_name name} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "ECO: cannot make $name"
    }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO: cannot make net $name"
    }
    return $net
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# Lower left corner of a new cell in the nearest row below a macro pin, on the pin's
# middle.
proc below_pin {iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set top [[[$iterm getInst] getBBox] yMin]
    set best ""
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $top && [$row_box xMin] <= $x && $x < [$row_box xMax]} {
            if {$best eq "" || [$row_box yMin] > $best} {
                set best [$row_box yMin]
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no row below [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [list $x $best]
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc place_new {inst location} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# START
# Every start cell is held where it stands, and the filler cells go, so that the new cells
# find sites in the gaps.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental
set touched {}

# Liberty allows a fanout of 8, which every net that gains a load keeps.
set max_fanout 8

# TARGET MEMORY
# Its enable is issue_fresh | port_target. The OR input that carries issue_fresh moves to
# read_enable, which is issue_fresh without the publish.
set target_enable [macro_pin u_corrector.u_target_memory.u_macro A_MEN]
lassign [logic_source [$target_enable getNet]] target_gate inversions
if {$inversions != 0 || ![string match sg13g2_or2_* [[$target_gate getMaster] getName]]} {
    error "ECO: the target enable is not made by an OR gate"
}
set issue_fresh [find_register u_corrector.issue_fresh]
set read_enable [find_register u_corrector.read_enable]
lassign [input_from_register $target_gate $issue_fresh] target_input inversions
if {$inversions != 0} {
    error "ECO: the target enable takes issue_fresh inverted"
}
set read_enable_net [lindex [nearest_carrier $read_enable [$target_gate getLocation] $max_fanout 0] 0]
lappend touched [$target_input getNet] $read_enable_net
$target_input disconnect
$target_input connect $read_enable_net
puts "ECO: [$target_gate getName]/[[$target_input getMTerm] getName] moved from issue_fresh to read_enable"

# LIVE SAMPLE
# stage1_valid & (stage1_amplitude != 0), made beside the amplitude registers by four OR4
# gates, an OR4 over them and an AND2 with the valid register. Each input comes from the
# nearest net of the right polarity that carries its register and can take a load.
set amplitude {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend amplitude [find_register "u_scheduler.stage1_amplitude\[$bit\]"]
}
set valid_register [find_register u_scheduler.stage1_valid]
set live_place [centre [concat $amplitude [list $valid_register]]]
set any_nets {}
for {set group 0} {$group < 4} {incr group} {
    set gate [new_cell sg13g2_or4_1 eco1_amplitude_or$group]
    set net [new_net eco1_amplitude_any$group]
    foreach pin {A B C D} bit {0 1 2 3} {
        set register [lindex $amplitude [expr {4 * $group + $bit}]]
        set source [lindex [nearest_carrier $register $live_place $max_fanout 0] 0]
        connect $gate $pin $source
        lappend touched $source
    }
    connect $gate X $net
    place_new $gate $live_place
    lappend any_nets $net
    lappend touched $net
}
set any_gate [new_cell sg13g2_or4_1 eco1_amplitude_or]
set any_net [new_net eco1_amplitude_any]
foreach pin {A B C D} net $any_nets {
    connect $any_gate $pin $net
}
connect $any_gate X $any_net
place_new $any_gate $live_place
set live_gate [new_cell sg13g2_and2_1 eco1_live_and]
set live_net [new_net eco1_live]
set valid_net [lindex [nearest_carrier $valid_register $live_place $max_fanout 0] 0]
connect $live_gate A $valid_net
connect $live_gate B $any_net
connect $live_gate X $live_net
place_new $live_gate $live_place
lappend touched $any_net $valid_net $live_net

# PLAYBACK TABLES
# Each enable becomes (stage1_select == t) ? live : its old value, which is then
# idle_enable. A mux takes the select from the nearest net that carries active_table, of
# either polarity, so the select wire stays short.
set active_table [find_register u_scheduler.active_table]
set muxes {}
set live_pins {}
foreach table {0 1} {
    set enable [macro_pin u_playback.u_playback_table$table.u_macro A_MEN]
    set old_net [$enable getNet]
    set place [below_pin $enable]
    lassign [nearest_carrier $active_table $place $max_fanout] select_net inversions

    set mux [new_cell sg13g2_mux2_1 eco1_table${table}_mux]
    set net [new_net eco1_table${table}_enable]
    $enable disconnect
    $enable connect $net
    connect $mux X $net
    connect $mux S $select_net
    if {($table ^ ($inversions % 2)) == 1} {
        set live_pin A1
        connect $mux A0 $old_net
    } else {
        set live_pin A0
        connect $mux A1 $old_net
    }
    connect $mux $live_pin $live_net
    lappend live_pins [$mux findITerm $live_pin]
    place_new $mux $place
    lappend muxes $mux
    lappend touched $old_net $select_net $net
    puts "ECO: [$mux getName] drives [[$enable getInst] getName]/A_MEN, select from [$select_net getName]"
}

# The live gate sits far from the tables, so a buffer halfway between the muxes drives
# them.
set buffer [new_cell sg13g2_buf_2 eco1_live_buffer]
set buffered_net [new_net eco1_live_tables]
foreach iterm $live_pins {
    $iterm disconnect
    $iterm connect $buffered_net
}
connect $buffer A $live_net
connect $buffer X $buffered_net
place_new $buffer [centre $muxes]
lappend touched $buffered_net
global_connect
foreach net $touched {
    if {[sink_count $net] > $max_fanout} {
        error "ECO: net [$net getName] has [sink_count $net] loads, over the limit of $max_fanout"
    }
}

# PLACEMENT
# Only the new cells move, to legal sites.
detailed_placement
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ANTENNAS
# The touched nets are repaired with a wider margin below the limits than the flow's, as
# the strict antenna run reads some ratios higher than the router does. Every other wire is
# held as it is.
set eco_antenna_margin 20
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
repair_antennas $antenna_diode -ratio_margin $eco_antenna_margin -spare_given
unset_dont_touch [get_nets $held]
check_placement -verbose

# ROUTING
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
    error "the ECO's detailed route left $violations violations, listed in $::env(REPORT_DIR)/eco_drc.rpt"
}
check_antennas -report_file $::env(REPORT_DIR)/antennas.rpt
set antenna_violations [ant::antenna_violation_count]
if {$antenna_violations} {
    error "the ECO's wires break $antenna_violations antenna rules"
}
source [file join [file dirname [info script]] check_supply.tcl]

# The start cells get their own placement status back.
dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}

# DATABASE, DEF AND NETLIST
write_lines $::env(REPORT_DIR)/eco_nets.txt [lsort [lmap net $touched {$net getName}]]
write_lines $::env(REPORT_DIR)/eco_reconnected.txt [list [$target_gate getName]]
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells $fill_cells $final/final.v
report_design_area
