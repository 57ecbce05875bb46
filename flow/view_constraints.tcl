source [file join [file dirname [info script]] setup.tcl]
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# CONSTRAINTS
# The constraints of each mode as the routed block reads them at one corner, with the port
# budgets taken from the mean clock arrival of its own tree. Sign-off picks the register at
# the mean arrival at each corner, so each corner gets its constraints in a session of its
# own, with its parasitics read ahead of them.
set corner $::env(CORNER)
set ::clock_tree_built 1
foreach mode $final_modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS)
    read_spef -corner ${mode}_$corner $::env(SPEF)
}
foreach mode $final_modes {
    set ::env(MODE) $mode
    read_sdc -mode $mode $::env(SDC)
    write_sdc -mode $mode $handoff/$::env(TOP)_${mode}_$corner.sdc
}
