# SYNTHESIS, LAYOUT, PICTURES AND GDS
# Every stage runs with the thread count pinned, so that runs repeat.
THREADS := 8

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit
STREAM = klayout -zz -r

# A log fails on the messages that mean that a constraint matched nothing.
CHECK_LOG = tools/check_log.sh

# Layout options that only laypnr takes. Its tree builder spends skew on data paths unless
# -max_skew bounds it, and its repairs buffer nets against crosstalk, which no limit of the
# design asks for.
export TREE_OPTIONS := -max_skew 0.4
export LAYOUT_PRESETS := set_signoff_parts -noise_cures 0
