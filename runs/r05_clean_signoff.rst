r05: make signoff from a clean checkout
=======================================

A fresh clone of commit 0903127, with an empty build folder and an empty
HOME, ran `make signoff`: synthesis, layout, hand-off views, the whole
sign-off and the project's checks of the final layout, in 23 minutes 43
seconds (8 threads a stage, sign-off at its own default). The final DEF came
out byte-identical to that of r04 (sha256 245ed185...), so every figure of
r04 stands.

The first clean attempt, at commit 8f66403, failed one item::

    ERROR rebuilt      0 of 1 items passed
            error run: rebuilt.built: there is no file build/drongo_awg/final/power_sources.toml
    SIGNOFF FAIL drongo_awg (not signed off): 30 passed; failed: rebuilt

The Makefile defined the feed-point file's name after the layout target that
names it, so make saw an empty prerequisite and never wrote the file in a
clean tree. The working tree had it from a direct call. Moving the
definition ahead of the target mended it.

The second attempt::

    PASS  drc          3 of 3 items passed, 1193 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
    scan shift: PASS
    PASS stage balance: spread 0.512 ns (limit 1.667 ns)
    RESET STATE PASS

The clock, TopMetal2, scan shift, clone list, stage balance and reset-state
checks all passed, with the figures of r04.

The same clean tree then ran `signoff run signoff/drongo_awg.toml --release`,
whose bars allow nothing open and leave the kit's extra DRC rules out above
10,000 cells::

    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
