foreach name {TOP VIEW_MODE VIEW_CORNER VIEW_LIBS VIEW_NETLIST VIEW_SDC VIEW_SPEF SIGNOFF_REPORT REPORT PORT_TABLE} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not set"
        exit 2
    }
}
source [file join [file dirname [info script]] read_views_timing.tcl]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set session "$mode $corner"
set tolerance 0.005                        ;# ns between this reading and sign-off

lappend details "hand-off constraints, mode $mode, corner $corner" "netlist: $::env(VIEW_NETLIST)" \
    "constraints: $::env(VIEW_SDC)" "parasitics: $::env(VIEW_SPEF)" "libraries: [join $::env(VIEW_LIBS) {, }]" ""
check_files [list $::env(VIEW_NETLIST) $::env(VIEW_SDC) $::env(VIEW_SPEF) $::env(SIGNOFF_REPORT) {*}$::env(VIEW_LIBS)]

# NETLIST
if {[catch {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $::env(TOP)
} error]} {
    result netlist 0 "does not link: $error"
    finish
}

# CONSTRAINTS
# The hand-off constraints must stand alone, so a command that reads another file fails
# before anything is read.
set file [open $::env(VIEW_SDC)]
set constraints [read $file]
close $file
set faults {}
foreach {line command} [regexp -all -inline -line {^\s*(source|read_sdc|include|read_verilog|read_liberty)\s.*$} $constraints] {
    lappend faults "reads another file: [string trim $line]"
}
if {![llength $faults]} {
    if {[catch {with_output_to_variable text [list read_sdc $::env(VIEW_SDC)]} error]} {
        lappend faults "read_sdc stopped: $error"
    } else {
        lappend faults {*}[messages $text]
    }
}
set command_count [llength [regexp -all -inline -line {^[a-z_]+\s} $constraints]]
result objects [expr {![llength $faults]}] "$command_count commands, [llength $faults] messages" $faults

# PARASITICS
# Drivers without a load need no parasitics: the SRAMs' unused read ports are such drivers.
set faults {}
if {[catch {with_output_to_variable text [list read_spef $::env(VIEW_SPEF)]} error]} {
    lappend faults "read_spef stopped: $error"
} else {
    lappend faults {*}[messages $text]
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $text] != 2} {
    lappend faults "unparsed annotation report: [string range $text 0 200]"
}
set unloaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    set loads 0
    if {$net ne ""} {
        set loads [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]]
    }
    if {$loads} {
        lappend faults "$name drives $loads loads without parasitics"
    } else {
        incr unloaded
    }
}
result parasitics [expr {![llength $faults]}] \
    "[expr {[llength $faults] ? "[llength $faults] faults" : "every loaded net annotated"}], $unloaded drivers without a load" $faults

# COVERAGE
# The spare flops' clock pins are tied low by design (integration notes, section Spare
# cells). They are the one kind of unclocked pin taken, by name, while the netlist ties
# each to a spare hold net.
with_output_to_variable text {check_setup -verbose}
set lines [lsearch -all -inline -not -exact [lmap line [split $text \n] {string trim $line}] ""]
set spare_clocks 0
set kept {}
foreach line $lines {
    if {[regexp {^spare_g\d+_flop_\d+/CLK$} $line]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $line]]
        if {$net ne "" && [string match spare_g*_low_* [get_full_name $net]]} {
            incr spare_clocks
            continue
        }
    }
    lappend kept $line
}
if {[llength $kept] == 1 && [regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} [lindex $kept 0] -> count] \
        && $count == $spare_clocks} {
    set kept {}
}
set lines $kept
set warnings [lsearch -all -inline -regexp $lines {^(Warning|Error)}]
set figure [expr {[llength $lines] ? "check_setup: [llength $warnings] warnings" : "check_setup is clean"}]
result constrained [expr {![llength $lines]}] "$figure, $spare_clocks spare flop clock pins tied" $lines

# SLACK AGAINST SIGN-OFF
set file [open $::env(SIGNOFF_REPORT)]
set signoff [read $file]
close $file
foreach {check side} {setup max hold min} {
    set figures [regexp -all -inline "\"${check}_slack_${mode}_${corner}_\[^\"\]*_ns\":\\s*(-?\[0-9.eE+-\]+)" $signoff]
    set ends [lmap end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }]
    set worst [lindex [lsort -real -index 0 $ends] 0]
    if {[llength $figures] != 2} {
        result $check 0 "no single ${check}_slack_${mode}_${corner}_*_ns figure in $::env(SIGNOFF_REPORT)"
        continue
    }
    set reference [lindex $figures 1]
    if {![llength $worst]} {
        result $check 0 "no $check path found, sign-off $reference ns"
        continue
    }
    lassign $worst slack from to
    set difference [expr {$slack - $reference}]
    result $check [expr {abs($difference) <= $tolerance}] [format "%.4f ns, sign-off %.4f ns, difference %+.4f ns (limit %.3f)" \
        $slack $reference $difference $tolerance]
    lappend details [format "worst %s path: %.4f ns, %s to %s" $check $slack $from $to]
}

# PORT GROUPS
# The flat figures that the timing model is compared with, and the clock arrival at every
# reference pin of the port budgets, at this corner.
set lines [list "# port groups of the flat block, mode $mode, corner $corner"]
foreach port [get_ports *] {
    lappend lines [join [list port [get_full_name $port] [get_property $port direction]] \t]
}
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{?([^\]\}]+)\}?\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints] {
    dict set references $pin $clock
}
dict for {pin clock} $references {
    if {[catch {rising_arrival [get_pins $pin] $clock} arrival]} {
        result references 0 $arrival
        continue
    }
    lappend lines [join [list reference $pin $clock {*}$arrival] \t]
}
foreach row [port_groups] {
    lappend lines [join [concat group $row] \t]
}
set file [open $::env(PORT_TABLE) w]
puts $file [join $lines \n]
close $file
lappend details "[dict size $references] reference pins, port groups in $::env(PORT_TABLE)" ""

finish
