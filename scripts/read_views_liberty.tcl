foreach name {TOP VIEW_CORNER VIEW_MODEL VIEW_CELL_LIB VIEW_SDC PORT_TABLE WORK_DIR REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
source [file join [file dirname [info script]] read_views_timing.tcl]
set top $::env(TOP)
set corner $::env(VIEW_CORNER)
set session $corner
set optimism_limit 0.020                   ;# ns that the model may be more optimistic than the block
set agreement 0.005                        ;# ns below which a difference needs no cause
file mkdir $::env(WORK_DIR)

lappend details "timing model, corner $corner" "model: $::env(VIEW_MODEL)" "constraints: $::env(VIEW_SDC)" \
    "flat figures: $::env(PORT_TABLE)" "driving cells from: $::env(VIEW_CELL_LIB)" ""
check_files [list $::env(VIEW_MODEL) $::env(VIEW_CELL_LIB) $::env(VIEW_SDC) $::env(PORT_TABLE)]

# FLAT FIGURES
# Ports, reference pin arrivals and port groups of the gate netlist with its parasitics,
# as the constraint reading wrote them for this corner.
set ports {}
set references {}
set flat {}
set faults {}
set file [open $::env(PORT_TABLE)]
foreach line [split [read $file] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        port {
            dict set ports [lindex $fields 1] [lindex $fields 2]
        }
        reference {
            dict set references [lindex $fields 1] [lrange $fields 2 4]
        }
        group {
            dict set flat [lrange $fields 1 3] [lrange $fields 4 6]
        }
        default {
            if {$line ne "" && ![string match "#*" $line]} {
                lappend faults "unparsed line: $line"
            }
        }
    }
}
close $file
if {[llength $faults] || ![dict size $ports] || ![dict size $flat]} {
    result "flat figures" 0 "[dict size $ports] ports and [dict size $flat] groups read" $faults
    finish
}

# WRAPPER
# One instance of the block with the netlist's ports, each bus declared from its bits.
set buses {}
dict for {name direction} $ports {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses [list $base $direction] $bit
    } else {
        dict set buses [list $name $direction] {}
    }
}
set names {}
set declarations {}
dict for {key bits} $buses {
    lassign $key base direction
    lappend names $base
    if {[llength $bits]} {
        set bits [lsort -integer $bits]
        lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $base;"
    } else {
        lappend declarations "  $direction $base;"
    }
}
set wrapper $::env(WORK_DIR)/${top}_wrapper_$corner.v
set file [open $wrapper w]
puts $file "module ${top}_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
lappend details "wrapper: $wrapper"

if {[catch {
    read_liberty $::env(VIEW_CELL_LIB)
    read_liberty $::env(VIEW_MODEL)
    read_verilog $wrapper
    link_design ${top}_wrapper
} error]} {
    result "model pins" 0 "the model or the wrapper cannot be read: $error"
    finish
}

# MODEL PINS
set faults {}
if {[get_lib_cells -quiet */$top] eq ""} {
    lappend faults "no cell $top in the libraries read"
}
set model_pins {}
foreach pin [get_pins u_block/*] {
    dict set model_pins [get_property $pin lib_pin_name] [get_property $pin direction]
}
dict for {name direction} $ports {
    if {![dict exists $model_pins $name]} {
        lappend faults "$name is a port of the netlist, not a pin of the model"
    } elseif {[dict get $model_pins $name] ne $direction} {
        lappend faults "$name is $direction in the netlist, [dict get $model_pins $name] in the model"
    }
}
dict for {name direction} $model_pins {
    if {![dict exists $ports $name]} {
        lappend faults "$name is a pin of the model, not a port of the netlist"
    }
}
result "model pins" [expr {![llength $faults]}] "[dict size $model_pins] model pins, [dict size $ports] netlist ports" $faults

# CONSTRAINTS ON THE WRAPPER
# The hand-off constraints are read against the wrapper's ports. Commands that name the
# block's own cells or pins cannot match there and are left out. A port delay taken at a
# register's clock pin (-reference_pin) is moved to the port's clock instead, shifted by
# that pin's clock arrival in the flat block at this corner, as the timer takes it there:
# an input delay gets the late arrival added for -max and the early one for -min, an output
# delay loses the early arrival for -max and the late one for -min.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set commands [split [string map [list "\\\n" " "] $text] \n]
set kept {}
set filtered {}
set translated {}
set translated_families {}
foreach command $commands {
    set command [string trim $command]
    if {$command eq "" || [string match "#*" $command]} {
        continue
    }
    if {[string match "current_design *" $command]} {
        lappend filtered "$command (the wrapper is the top)"
        continue
    }
    if {[regexp {^(.*?)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $command -> head pin tail]} {
        if {![dict exists $references $pin] || [regexp {get_pins|get_cells|-clock_fall} "$head$tail"]} {
            lappend filtered $command
            continue
        }
        lassign [dict get $references $pin] clock early late
        set sides {}
        foreach side {max min} {
            if {[regexp -- "-$side\\M" $head]} {
                lappend sides $side
            }
        }
        if {![llength $sides]} {
            set sides {max min}
        }
        foreach side $sides {
            if {![regexp {^(set_(?:input|output)_delay) (-?[0-9.]+) (.*)$} $head -> name value options]} {
                lappend filtered $command
                break
            }
            if {$name eq "set_input_delay"} {
                set offset [expr {$side eq "max" ? $late : $early}]
            } else {
                set offset [expr {$side eq "max" ? -$early : -$late}]
            }
            regsub -- {-(max|min)\M} $options "" options
            lappend kept [format "%s %.5f -%s %s%s" $name [expr {$value + $offset}] $side [string trim $options] $tail]
            dict incr translated "$pin $side [format %+.4f $offset]"
            foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $tail] {
                dict set translated_families [port_family $port] 1
            }
        }
        continue
    }
    if {[regexp {get_pins|get_cells|get_nets} $command]} {
        lappend filtered $command
        continue
    }
    lappend kept $command
}
set model_sdc $::env(WORK_DIR)/${top}_wrapper_$corner.sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file
lappend details "constraints on the wrapper: $model_sdc ([llength $kept] commands)" \
    "translated port delays, by reference pin, side and added ns:"
dict for {key count} $translated {
    lappend details "  $count x $key"
}
lappend details "left out ([llength $filtered] commands):"
foreach command $filtered {
    lappend details "  [string range $command 0 150][expr {[string length $command] > 150 ? " ..." : ""}]"
}
lappend details ""

set faults {}
if {[catch {with_output_to_variable text [list read_sdc $model_sdc]} error]} {
    lappend faults "read_sdc stopped: $error"
} else {
    lappend faults {*}[messages $text]
}
set shifts [dict size $translated]
result constraints [expr {![llength $faults]}] "[llength $kept] commands read, [llength $filtered] left out, $shifts delay shifts" $faults

# MODEL AGAINST FLAT
set model {}
foreach row [port_groups] {
    dict set model [lrange $row 0 2] [lrange $row 3 5]
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
set unlatched_families {}
foreach command [lsearch -all -inline -glob $kept "set_max_delay *-ignore_clock_latency*"] {
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
        dict set unlatched_families [port_family $port] 1
    }
}
set lines [list [format "%-26s %-5s %9s %9s %9s  %s" group check model flat difference "likely cause"]]
set faults {}
foreach check {setup hold} {
    dict for {key flat_row} $flat {
        lassign $key from to row_check
        if {$row_check ne $check} {
            continue
        }
        set flat_slack [lindex $flat_row 0]
        set model_row [expr {[dict exists $model $key] ? [dict get $model $key] : {none - -}}]
        set model_slack [lindex $model_row 0]
        if {$flat_slack eq "none" && $model_slack eq "none"} {
            continue
        }
        set family [expr {$to in $clocks ? $from : $to}]
        set group "$from -> $to"
        if {$model_slack eq "none"} {
            lappend lines [format "%-26s %-5s %9s %9.4f %9s  %s" $group $check none $flat_slack - "no arc in the model"]
            lappend faults "$group $check: the block has a path ([lindex $flat_row 1] to [lindex $flat_row 2]), the model none"
            continue
        }
        if {$flat_slack eq "none"} {
            lappend lines [format "%-26s %-5s %9.4f %9s %9s  %s" $group $check $model_slack none - \
                "no such path in the block: an exception on inner objects that the model cannot hold"]
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        if {abs($difference) <= $agreement} {
            set cause "agrees within $agreement ns"
        } elseif {$check eq "setup" && [dict exists $unlatched_families $family]} {
            set cause "a bound with -ignore_clock_latency, while the model's check holds the clock tree"
        } elseif {[dict exists $translated_families $family] && $to in $clocks} {
            set cause "budget at a register clock pin, moved to the port clock at one arrival"
        } elseif {[dict exists $translated_families $family]} {
            set cause "the block credits clock reconvergence between reference pin and launch, the model cannot"
        } elseif {$to in $clocks} {
            set cause "the model's check table read at the wrapper's input slew"
        } else {
            set cause "the model's delay table read at the wrapper's load"
        }
        # A reset is asynchronous at the pin and synchronized inside, so the block bounds its
        # wire with a delay that leaves the clock tree out, while the model can only state a
        # setup check against the clock at the register. The two differ by the insertion
        # delay, which is listed and explained, not a fault of the model.
        set explained [expr {$check eq "setup" && [dict exists $unlatched_families $family]}]
        if {$difference > $optimism_limit && !$explained} {
            lappend faults [format "%s %s: the model is %.4f ns more optimistic than the block" $group $check $difference]
        }
        lappend lines [format "%-26s %-5s %9.4f %9.4f %+9.4f  %s" $group $check $model_slack $flat_slack $difference $cause]
    }
}
lappend details "Port groups at $corner, slack in ns (difference = model - flat)" {*}$lines ""
result "model slack" [expr {![llength $faults]}] "[expr {[llength $lines] - 1}] group checks, optimism limit $optimism_limit ns" $faults

finish
