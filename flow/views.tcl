source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scenes.tcl]
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# ABSTRACT
# Every layer that the block routes on is closed over the whole die, so that the chip routes
# over it on TopMetal2 alone and reaches the supply pins on TopMetal1.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

# CONSTRAINTS
# The constraints of each mode as the routed block reads them, with the port budgets taken
# from the mean clock arrival of its own tree.
define_scenes $final_modes slow
foreach mode $final_modes {
    write_sdc -mode $mode $handoff/$::env(TOP)_$mode.sdc
}
