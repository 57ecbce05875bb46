source [file join [file dirname [info script]] setup.tcl]
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# ABSTRACT
# Every layer that the block routes on is closed over the whole die, so that the chip routes
# over it on TopMetal2 alone and reaches the supply pins on TopMetal1.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# CONSTRAINTS
# The constraints of each mode as the routed block reads them, with the port budgets taken
# from the mean clock arrival of its own tree. The slow corner's parasitics are read ahead
# of the constraints, so that the register at the mean arrival is the one that sign-off
# finds at that corner.
set ::clock_tree_built 1
foreach mode $final_modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
    read_spef -corner ${mode}_slow $::env(SLOW_SPEF)
}
foreach mode $final_modes {
    set ::env(MODE) $mode
    read_sdc -mode $mode $::env(SDC)
    write_sdc -mode $mode $handoff/$::env(TOP)_$mode.sdc
}
