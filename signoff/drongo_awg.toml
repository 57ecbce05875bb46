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
# Release 2.0 carries release 1.2's function and the spare cells, which add leakage only:
# the workload's power at the typical corner is to be at most release 1.2's 34.76 mW plus
# 1%.
[[goal]]
figure = "power_mw"
max = 35.2
