# SYNTHESIS, LAYOUT, PICTURES AND GDS
# Every stage runs with the thread count pinned, so that runs repeat.
THREADS := 8

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit
STREAM = klayout -zz -r

# The hand-off parasitics come from the open router's extraction, which equals sign-off's.
# laypnr's extraction of the same DEF and rules gave 3% more capacitance, which moved the
# slow corner's setup slack by 64 ps.
EXTRACT = openroad -no_init -threads $(THREADS) -exit

# A log fails on the messages that mean that a constraint matched nothing.
CHECK_LOG = tools/check_log.sh

# Layout options that only laypnr takes. Its tree builder spends skew on data paths unless
# -max_skew bounds it, and its repairs buffer nets against crosstalk, which no limit of the
# design asks for.
export TREE_OPTIONS := -max_skew 0.4 -max_slew 0.12
export LAYOUT_PRESETS := set_signoff_parts -noise_cures 0
