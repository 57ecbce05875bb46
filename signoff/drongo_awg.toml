include = ["signoff/drongo_awg.limits.toml", "signoff/drongo_awg.power.toml", "signoff/drongo_awg.common.toml"]
design = "design.json"

[files]
synth = "build/drongo_awg/synth/synth.v"
def = "build/drongo_awg/final/final.def"
gds = "build/drongo_awg/final/final.gds"

# GENERATED FILES
[[rebuilt]]
committed = "signoff/drongo_awg.power.toml"
built = "build/drongo_awg/final/power_sources.toml"

# GOALS
# Release 1.1 gates the clocks of the registers that hold their value: the workload's power
# at the typical corner is to be 15% below release 1.0's 50.1 mW.
[[goal]]
figure = "power_mw"
max = 42.6
