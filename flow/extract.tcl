source [file join [file dirname [info script]] settings.tcl]

# LAYOUT
# A routed DEF with the technology LEF's own resistances, which sign-off extracts too: the
# final DEF, or the routed DEF that the clock tune stage reads at the slow corner.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set corners $final_corners
if {[info exists ::env(EXTRACT_CORNERS)]} {
    set corners $::env(EXTRACT_CORNERS)
}

# PARASITICS
# The kit's extraction rules are nominal. The slow and fast corners scale every capacitance
# by the spread of the kit's maximum and minimum rule sets.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set final [file dirname $::env(EXTRACT_DEF)]
write_spef $final/nominal.spef
set file [open $final/nominal.spef]
set nominal [read $file]
close $file
foreach corner $corners {
    set scale [dict get $spef_capacitance_scale $corner]
    if {[regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled] != 1} {
        error "the extracted SPEF has no capacitance unit of 1 PF"
    }
    set file [open $final/$corner.spef w]
    puts -nonewline $file $scaled
    close $file
}
file delete $final/nominal.spef
