r14: release 3.1, the bench at the grade's clocks
================================================

Release 3.1 changes the testbench and the probes only. The RTL, the
constraints, the flow and its settings are release 3.0's, and the layout
rebuilds byte for byte (final DEF sha256 1e2f1ea4dec3a4d5...), so every
figure of run r13_release stands. Before this release the two resets runs of
sign-off ran clk_dsp at 8.333 ns, because the bench told a read completed
before rst_dsp_n from a replay by counting clk_dsp cycles (design review,
SG-09), and the hold-off bound 2Tc + d < 11T had never been seen in
simulation (SG-04). This record holds the bench runs per clock pair, the
mutants of the new checks, the probes at and beyond the bound, the sign-off
times before and after, the release run and what was not checked.

.. image:: images/r14_release.png

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - effect
   * - the bench follows the handshake edge by edge from the pins and takes
       the row of every reset meeting from the edges of both clocks
       (interface note, sections Edges of a transfer and Outcomes where
       requests meet)
     - SG-09; the note's table of meetings had no check tied to its rows
     - exact checks where the note gives the outcome, open ones counted
       where it leaves it free; the resets runs pass at 7.143 ns
   * - every bench run at 7.143 ns; clk_cfg as a plusarg; up to four passes
       per run, each with its own seed and clk_cfg period
     - the grade; sign-off takes at most twelve runs
     - registers: seeds 1 and 2 at 33.333 and 36.486 ns in one run; resets:
       two runs, each seed at both periods
   * - new resets cases: sweeps of a minimum rst_dsp_n in its worst sampled
       form over reads and writes, the hold-off at its worst phase, both
       resets meeting a write, both resets within one clk_dsp cycle
     - the three rows of rst_dsp_n, SG-04, review RB-01
     - each sweep reaches every row; the worst phase puts the old
       acknowledge's capture 0.27 to 0.89 ns before the clear
   * - the hold-off probe's second form, with d on the handshake and the lost
       synchronizer cycle
     - SG-04
     - passes at the bound and fails 1 ps beyond it, for d = 5.6 and
       4.58 ns; the slowest clk_cfg period at 140 MHz is 36.486 ns, not 36.49
   * - the STATUS clear probe at 7.143 / 33.333 and 7.143 / 36.486 ns
     - F8's probe ran at 5:1 only
     - one coincidence or more per bit and clock pair
   * - the reference model schedules an update after applying a capture group
       at the same marker
     - review RB-06: seed 7 at 36.486 ns failed a correct design
     - the specification's start delay with the new D

The diff against release 3.0's tb/ (f6834cc) is 813 lines added and 84
removed, in tb/drongo_awg_tb.sv (807 and 83) and tb/drongo_awg_reference.sv
(6 and 1); tb/sram_models.sv is unchanged. These checks of release 3.0's bench
changed:

- A read met by rst_dsp_n in the generic access path was accepted with either
  the value before the reset or the reset state. It is now exact in the rows
  "met before it executed" (reset state) and "acknowledge already in the
  clk_cfg synchronizer" (value before), and open only in the row "executed
  with its acknowledge not yet seen" and where the row is undecided.
- A register write met by rst_dsp_n was always taken into the model. It is
  now undone in the row "acknowledge already in the clk_cfg synchronizer",
  and left to the next read in the open rows.
- The value that a read may adopt after an open write is now bound to that
  write's address (before, any next read could take it).
- The reads met by rst_dsp_n in each clk_dsp cycle were judged by whether
  cfg_ack came before the DSP side could replay (8 clk_dsp cycles after the
  reset). They are now judged by row, with the reset in its worst sampled
  form, over the measured length of the transfer plus 4 cycles (was 0 to 28)
  and once at the execution edge. The requirement that both a completed and
  a replayed read occur became one that every row occurs; writes of GAIN
  were added to the sweep.
- A write of CENTRE met by rst_dsp_n from a clk_cfg cycle was accepted with
  either value. It is now exact in the rows with a given outcome. The case
  whose request rises during the reset holds rst_dsp_n for 8 cycles instead
  of 4, since at 7.143 ns a 4-cycle reset ended before the next clk_cfg
  negative edge, and the bench now checks that the request did rise during
  the reset.
- A write cut by rst_cfg_n was always accepted with either value. It is now
  exact when the transfer completed before the cut.
- The watchdog of 4 ms now runs per pass.
- rst_dsp_n at its minimum length runs once with four and once with three
  low samples.

No run was removed, and no tolerance of the sample, STATUS or memory checks
was widened.

Bench runs
----------

Sign-off's bench of the release run (Verilator), with clk_dsp at 7.143 ns in
every run. The bench's half periods round to 1 ps, so the runs apply 7.144 ns,
33.334 ns and 36.486 ns.

.. list-table::
   :header-rows: 1

   * - run
     - passes (seed at clk_cfg ns)
     - clk_dsp cycles
     - result
   * - workload
     - 1 at 33.333
     - 81,710
     - pass
   * - bringup
     - 1 at 33.333
     - 64,012
     - pass
   * - registers
     - 1 at 33.333, 2 at 36.486, 2 at 33.333, 1 at 36.486
     - 36,881 / 39,123 / 36,935 / 39,068
     - pass
   * - resets
     - 1 at 33.333, 2 at 36.486
     - 349,252 / 376,007
     - pass
   * - resets
     - 2 at 33.333, 1 at 36.486
     - 349,873 / 375,650
     - pass
   * - arith (two runs)
     - 1, 2 at 33.333
     - 154,710 / 154,715
     - pass
   * - marker (two runs)
     - 1, 2 at 33.333
     - 117,447 / 118,446
     - pass
   * - overrun, adcgap, groups
     - 1 at 33.333
     - 36,552 / 31,900 / 77,529
     - pass

Reset meetings of the first resets run, by the row that the edges gave
(counts of what the pins showed in brackets; reads of the drive word give the
same value in both rows and are not counted):

.. list-table::
   :header-rows: 1

   * - row
     - seed 1 at 33.333 ns
     - seed 2 at 36.486 ns
   * - met before it executed
     - 17 (14 executed once)
     - 18 (15 executed once)
   * - executed, acknowledge not yet seen
     - 15 (7 executed twice)
     - 15 (8 executed twice)
   * - acknowledge already in the clk_cfg synchronizer
     - 47 (47 executed once)
     - 50 (50 executed once)
   * - cut by rst_cfg_n
     - 33 (14 executed, 12 not)
     - 33 (14 executed, 12 not)
   * - undecided
     - 1
     - 0

The hold-off at its worst phase, zero delay: at 33.334 ns the old acknowledge
was taken 0.45 to 0.87 ns before the clear and the request was low 12.36 to
12.78 ns before the hold-off ended; at 36.486 ns 0.27 to 0.89 ns and 5.88 to
6.50 ns, that is 11T - 2Tc + gap. Both resets within one clk_dsp cycle cleared
the clk_cfg side 1.2 to 6.1 ns after the DSP side, and each time the cut
decided.

Mutants of the new checks
-------------------------

Four register banks in tests/cases, each run through the resets test with
seed 1 at 7.143 ns in the four-state simulator (make ci runs the first three at
33.333 ns and the fourth at 36.486 ns, tests/test_checks.py). Failures are
counted by message.

.. list-table::
   :header-rows: 1

   * - mutant
     - clk_cfg 33.333 ns
     - clk_cfg 36.486 ns
   * - mutant_holdoff_none: no hold-off after rst_dsp_n
     - fails, 21: 5 completed writes executed again, 3 worst-phase writes
       executed again, 4 completed reads with the replay's value
     - fails, 30
   * - mutant_holdoff_acknowledge: a request still high at the hold-off's
       end acknowledged without execution
     - fails, 23: 5 writes met before execution dropped, 7 such reads with
       stale data
     - fails, 26
   * - mutant_read_data_reset: read data cleared by rst_dsp_n
     - fails, 20: reads whose acknowledge was taken return 0
     - fails, 21
   * - mutant_holdoff_seven: a hold-off of 7 cycles
     - passes, as the note predicts (margin 11.9 ns less T)
     - fails, 8: 3 worst-phase writes executed again, 1 completed write of
       the sweep executed again

A read of GAIN dropped this way mostly returns the 0 that the write before it
left, which is also the reset state, so mutant_holdoff_acknowledge shows
mainly on writes and on the drive word; that is why each sweep has writes.

Probes
------

make ci of the release commit, clk_dsp 7143 ps. The margin is the time from
the request's fall at the clk_dsp synchronizer to U10 (second form) or from
the finish edge to U10 (first form).

.. list-table::
   :header-rows: 1

   * - form
     - clk_cfg ps
     - d ps
     - result
     - margin ps
   * - no delays, four phases
     - 33333
     - none
     - pass
     - 19280.5 to 20456.5
   * - no delays
     - 30303 / 36486
     - none
     - pass
     - 27266.5 / 13871.5
   * - no delays (case)
     - 66667
     - none
     - fails, as it must
     -
   * - delays
     - 33333
     - 5600
     - pass
     - 6307.5
   * - delays
     - 36486
     - 5600
     - pass
     - 1.5
   * - delays (case)
     - 37500
     - 5600
     - fails: a read executed twice, GAIN rewritten after the reset
     - -2026.5
   * - delays
     - 36996
     - 4580
     - pass
     - 1.5
   * - delays (case)
     - 38000
     - 4580
     - fails, as above
     - -2006.5

A sweep of the second form found the first failing period at 36487 ps for
d = 5.6 ns and at 36997 ps for d = 4.58 ns, so the probe fails where
2Tc + d reaches 11T. The STATUS clear probe saw the W1C in the cycle of the
set event 1, 1 and 2 times for STATUS[0], [1] and [10] at 5:1 and at
36.486 ns, and 1, 1 and 1 times at 33.333 ns; the bit stayed set each time,
and the clear-wins bank fails at all three pairs.

Sign-off times
--------------

Seconds of each check, before (release 3.0's working tree, whose whole
sign-off ran the resets runs at 8.333 ns) and after (the release run below).
Both ran with the rest of sign-off beside them.

.. list-table::
   :header-rows: 1

   * - check
     - 3.0
     - 3.1
   * - bench (12 runs; RTL simulation)
     - 47.9 (4.6)
     - 51.4 (6.9)
   * - coverage
     - 97.6
     - 108.0
   * - mutants
     - 217.4
     - 193.1
   * - gatesim (24 items)
     - 231.7
     - 256.5

Run alone (signoff run --only, same machine): bench 21 and 24 s, coverage 22
and 24 s, mutants 60 and 68 s, gatesim 130 and 137 s, for 42c5f75 and the
bench of 83808ac. Coverage stays at 99.735% of lines and 98.083% of branches,
and mutants at 30 of 30 and 20 of 20.

Release run
-----------

Release 3.1 is commit 671df07. A fresh clone of it, with an empty build folder
and an empty HOME, ran `make signoff` in 28.1 minutes (1,688 s; 8 threads a
stage, make ci of the same commit running beside it for its first six
minutes). The final DEF is release 3.0's byte for byte (sha256
1e2f1ea4dec3a4d5...), and sign-off's figures equal run r13_release's (record
19 of 19)::

    PASS tools: 18 commands, and the Python modules in python3, /opt/eda/bin/python3 and KLayout
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
                             (bench 16 of 16, gatesim 24 of 24, goals 6 of 6,
                             record 19 of 19, drc 3 of 3 in 1,242 s)
    figures: setup_slack_ns=0.056256 hold_slack_ns=0.041475 power_mw=39.826 period_ns=7.143
    PASS strict antenna target: worst metal ratio 174.2, target at most 180
    verdict: EQUIVALENT (exit 0, proven), 1417 compare points
    PASS stage balance: spread 1.184 ns (limit 1.429 ns)
    RESET STATE PASS (RTL and final netlist)
    FIGURE holdoff_d_ns 4.581
    PASS views 15 of 15, lef, lef_pins, sdc (30 items), liberty, gds

The clock, scan shift, clone, spare and TopMetal2 checks passed as well.
A make signoff of 6e295ff, the bench commit before the documents of the
release, had given the same verdict and figures in 26.7 minutes.

`signoff run --release` on the same tree, into a folder of its own, after make
signoff had ended::

    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults        (8.0 min)

Its bars allow nothing open.

make ci on a fresh clone of 671df07 passed in 6.0 minutes (361 s), with 34
of 34 tests in tests/test_checks.py (release 3.0: 24 and one expected
failure). runs/signoff.csv was not rewritten: the record check compares the
release run with release 3.0's recorded figures, and its rows of the ECO
configuration of release 2.1 moved to run r10's record.

Hand-off views
--------------

The views of the release run equal those of release 3.0 (run r13_release)
byte for byte, except for date stamps. The LEF, netlist, Liberty and SDC files
have the sha256 listed in runs/r13_release.rst. The GDS and SPEF files carry
the time they were written: the SPEF files are equal once their *DATE line is
dropped, and the GDS is equal once the dates of its BGNLIB and BGNSTR records
are zeroed (sha256 8751873...2792683 for both, computed by a one-off script
that walks the GDS records).

Not checked
-----------

- The bench is zero-delay. The worst-phase test leaves the hold-off d plus
  the gap of margin at 36.486 ns; only the probe's second form models d, and
  only on the register interface.
- The bench's edge model leaves a reset meeting undecided at a tie of the two
  clocks' edges, in test mode and where a memory transfer may wait on a pass,
  and then accepts any outcome that some row allows (one to nine ties and
  at most one undecided meeting per resets run).
- rst_cfg_n and rst_dsp_n within one clk_dsp cycle were driven only where the
  DSP side had executed the write already, since at this clock ratio the
  clk_cfg side's clear cannot follow a clear before the execution within one
  clk_dsp cycle.
- The STATUS clear probe runs on the RTL only, with one coincidence or two
  per bit and clock pair.
- No ATPG, and none of the layout checks beyond those of run r13_release,
  since the layout is the same.
