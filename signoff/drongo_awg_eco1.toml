include = ["signoff/drongo_awg.limits.toml", "signoff/drongo_awg.power.toml", "signoff/drongo_awg.common.toml"]
design = "build/drongo_awg_eco1/src/design.json"

[files]
synth = "build/drongo_awg_eco1/synth/synth.v"
def = "build/drongo_awg_eco1/final/final.def"
gds = "build/drongo_awg_eco1/final/final.gds"

# GENERATED FILES
[[rebuilt]]
committed = "signoff/drongo_awg.power.toml"
built = "build/drongo_awg_eco1/final/power_sources.toml"

# FROZEN
# The ECO starts from release 1.1's routed database, which make rebuilds, and adds cells
# in the gaps between the start cells, whose places stay.
[frozen]
start = "build/drongo_awg/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 changes two SRAM enables on release 1.1's routed database and moves no start cell"

# GOALS
# The workload's power at the typical corner is to be 1 mW below release 1.1's 36.7 mW.
[[goal]]
figure = "power_mw"
max = 35.7

# The plan adds nine cells, and leaves room for an antenna diode on each of the three long
# new nets.
[[goal]]
figure = "cells_added"
max = 12
