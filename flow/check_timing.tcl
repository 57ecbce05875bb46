source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(SDC)

# CONSTRAINT COVERAGE
# Every endpoint is timed and every port has its delays, in the mode of this session.
set report $::env(REPORT_DIR)/check_setup_$::env(MODE).rpt
check_setup -verbose > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
    puts $text
    error "constraints leave gaps in mode $::env(MODE)"
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "constraints complete in mode $::env(MODE)"
