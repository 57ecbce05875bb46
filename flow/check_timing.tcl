source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC)

# CONSTRAINT COVERAGE
# Every endpoint is timed and every port has its delays, in the mode of this session.
set report $::env(REPORT_DIR)/check_setup_$::env(MODE).rpt
check_setup -verbose > $report
set file [open $report]
set lines [split [string trim [read $file]] "\n"]
close $file

# Spare flops have their clock pin tied low by design (specification, section Spare
# cells), so their clock pins are the one kind of unclocked pin taken here, and only
# while each sits on a hold net.
set kept {}
set spare_clocks 0
foreach line $lines {
    if {[regexp {^\s+(spare_g\d+_flop_\d+)/CLK$} $line -> flop]} {
        set net [[[$block findInst $flop] findITerm CLK] getNet]
        if {$net ne "NULL" && [string match spare_g*_low_* [$net getName]]} {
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
puts "spare flop clock pins tied low: $spare_clocks"
set text [join $kept "\n"]
if {$text ne ""} {
    puts $text
    error "constraints leave gaps in mode $::env(MODE)"
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "constraints complete in mode $::env(MODE)"
