include = ["signoff/drongo_awg.limits.toml", "signoff/drongo_awg.power.toml", "signoff/drongo_awg.common.toml"]
design = "build/drongo_awg_eco2/src/design.json"

[files]
synth = "build/drongo_awg_eco2/synth/synth.v"
def = "build/drongo_awg_eco2/final/final.def"
gds = "build/drongo_awg_eco2/final/final.gds"

# GENERATED FILES
[[rebuilt]]
committed = "signoff/drongo_awg.power.toml"
built = "build/drongo_awg_eco2/final/power_sources.toml"

# FROZEN
# The ECO starts from release 2.0's routed database, which make rebuilds, and takes spare
# cells only: no cell is added, moved, resized or removed, fill included, so the base
# layers stay as they are. Its wires change Metal1 to Metal5 and Via1 to Via4, and the
# layers above, which carry the power grid, stay. The taken spare flop's clock pin leaves
# its hold net for an ungated clk_dsp leaf, the one change of the tree's sinks.
[frozen]
start = "build/drongo_awg/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_g13_flop_1"]
reason = "release 2.1 adds STATUS[10] and the ID's version on release 2.0's routed database from its spare cells; spare_g13_flop_1, the new register, joins a clock leaf"

# GOALS
# The workload's power at the typical corner may rise by what the new register and its
# gates take over release 2.0's 34.37 mW.
[[goal]]
figure = "power_mw"
max = 34.5

[[goal]]
figure = "cells_added"
max = 0
