# SYNTHESIS, LAYOUT AND PICTURES
# Every stage runs with the thread count pinned, so that runs repeat.
THREADS := 8

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit

# A log fails on the messages that mean that a constraint matched nothing.
CHECK_LOG = tools/check_log.sh
