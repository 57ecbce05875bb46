source [file join [file dirname [info script]] setup.tcl]

# ABSTRACT
# Every layer that the block routes on is closed over the whole die, so that the chip routes
# over it on TopMetal2 alone and reaches the supply pins on TopMetal1.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
