r22: release 4.4, pass end, reset clears and hold-off delay
===========================================================

Release 4.4 is release 4.3's block with three faults mended: a pass's swap
marked one edge after the pass ended (R44-1), the paths from the reset clears
into the SRAM pins timed by nothing (R44-2), and the hold-off delay d measured
but never judged (R44-3). The RTL fix changes the netlist, and the flow now
times the reset clears in its repair stages, so the block is laid out again by
the whole flow: same outline, floorplan, macro places, pins and pin order,
power grid, SDC and port budgets. No ECO or metal patch is part of this
layout; releases 4.2 and 4.3 build from 4d813a3. The design review (section
Pass end, reset clears and hold-off delay, release 4.4) holds findings R44-1
to R44-10. This record holds the trials, the figures against release 4.3, the
new checks on both layouts, the bench runs and the release run.

.. image:: images/r22_release.png

The clock arrival at every register and SRAM clock pin (make clock-map, slow
corner, func mode):

.. image:: images/r22_clock_arrival.png

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - effect
   * - the corrector registers swap_request from table_final, so the swap is
       marked pending at the edge at which the pass ends
     - review R44-1
     - one exchange for a marker at W - 1, W or W + 1 (bench, below); the
       netlist has 37 cells fewer (31,623)
   * - the repair stages time the clears into the SRAM pins, the clock-gate
       enables and the clk_cfg registers, with the clear arcs on and a false
       path, with its reason in flow/scenes.tcl, on the clears into the
       clk_dsp registers and the ports
     - review R44-2, R44-8
     - worst such SRAM pin +0.921 ns at slow, hold +0.896 ns at fast (release
       4.3: -0.979 ns); d_clear 1.67 ns (4.3: 3.33 ns)
   * - final check reset_clear (scripts/reset_clear_timing.tcl and
       reset_clear_check.py) in make signoff
     - review R44-2, R44-5, R44-6
     - release 4.3's layout fails it, release 4.4's passes
   * - make holdoff-delay fails when d is over 5.6 ns
     - review R44-3, R44-10
     - d = 2.61 ns
   * - the spares are FIRM from the start of the post-tree stage
     - trial t2 failed the spare check (group 4 at 40.0 um)
     - every group within 32.4 um of its centre
   * - setup repaired in the placement stage (repair_timing -setup, ideal
       clocks)
     - make ci failed the first release commit at the placed stage balance
       (1.56 ns)
     - placed spread 1.375 ns, routed 0.963 ns
   * - marker run: 69 publishes against the end of their own pass; three
       mutants in make ci
     - review R44-1, R44-7, R44-9
     - marker runs 194,298 and 195,311 clk_dsp cycles (4.3: about 118,000)

Trials
------

Each trial is a layout of the whole flow in a build folder of its own, judged
by the flow's final timing and the project's checks.

.. list-table::
   :header-rows: 1

   * - trial
     - what it held
     - result
   * - t0
     - the fixed RTL with release 4.3's flow (built in the release folder by
       the first reset clear run, before the flow change)
     - reset clear check fails at ten SRAM pins, worst -0.509 ns at playback
       table 1's write enable, and at the filter's tap clock-gate enable
       (-1.444 ns): the RTL fix does not mend R44-2
   * - t1
     - the RTL fix and the clear arcs timed in every repair stage, with the
       clears into every non-SRAM register pin left out
     - setup +0.133 ns (flow), skew 0.554 ns, reset clear +0.713 / +1.026 ns,
       d 3.82 ns; whole sign-off passed apart from the record
   * - t2
     - t1 with the clk_cfg registers' clear paths timed (R44-8)
     - setup +0.132 ns, skew 0.543 ns; the final spare check failed: group
       4 at 40.0 um, spare_g04_mux2_0 moved 22.7 um by the post-tree stage's
       legalization
   * - t3
     - t2 with the spares FIRM after the placement stage
     - the global route stage failed the drive memory's read: lead 0.427 +
       lag 0.085 = 0.512 ns against its floor of 0.525 ns; the fixed spares
       changed what the tree was built around
   * - t2b
     - t2 with the spares FIRM from the post-tree stage on, so placement and
       tree are t2's
     - setup +0.131 ns, skew 0.555 ns; whole sign-off and every final check
       passed, but make ci failed on a clean clone at the placed stage
       balance: 1.56 ns against 1.429 ns (below)
   * - t4, the release
     - t2b with setup repaired in the placement stage
     - placed stage spread 1.375 ns, routed 0.963 ns; setup +0.120 ns,
       skew 0.547 ns; every check passed (below)

Figures
-------

Release 4.3 from runs r20_release and r21_release. Release 4.4 from
`signoff run --record` and the project's checks of the working tree at
f595a31 (final DEF sha256 387937839c106592...).

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.3
     - release 4.4
   * - setup slack, func, slow / typ / fast (ns)
     - +0.116 / +1.324 / +1.772
     - +0.120 (a read of capture bank 1) / +1.328 / +1.789
   * - hold slack, func and shift, slow / typ / fast (ns), flow's timing;
       sign-off's hold figure
     - +0.268 / +0.135 / +0.050; +0.046
     - +0.319 / +0.172 / +0.071; +0.069
   * - setup slack, shift, slow / typ / fast (ns)
     - +2.345 / +4.195 / +5.269
     - +1.494 / +3.697 / +4.974
   * - DAC output setup against the pin, slow; hold, fast (ns)
     - +0.532; +0.767
     - +0.532; +0.733
   * - ADC input setup against the pin, slow; hold, fast (ns)
     - +1.468; +0.335
     - +1.388; +0.389
   * - clk_dsp insertion, register mean and largest, slow (ns)
     - 1.460 / 1.626
     - 1.454 / 1.587
   * - clk_dsp skew over all sinks, slow / typ / fast (ns)
     - 0.550 / 0.353 / 0.240
     - 0.547 / 0.352 / 0.246
   * - SRAM reads, lead plus earliest lag against the floor, slow (ns)
     - 2P 0.540 to 0.541 (0.525); 1P32 0.451, 0.473 (0.31); 1P16 0.448
       (0.19)
     - 2P 0.536 to 0.540; 1P32 0.435, 0.448; 1P16 0.416
   * - worst SRAM clock slew, slow (ns)
     - 0.054
     - 0.063 (capture bank 1)
   * - reset clears into the SRAM pins and clock-gate enables: setup slow;
       hold fast (ns)
     - -0.979 (eleven pins under 0); +1.042
     - +0.921; +0.896 (189 pins in both tables)
   * - hold-off delay d: d_clear, d_request, spread (ns)
     - 4.27: 3.33, 0.93, 0.01
     - 2.61: 1.67, 0.81, 0.13
   * - stage spread, routed (check-stages)
     - 0.988 ns of 1.429
     - 0.963 ns of 1.429 (placed 1.375; 4.3: 1.122)
   * - synthesized cells; register clones
     - 31,660; 4 clones of 2 registers
     - 31,623; 7 clones of 4 registers
   * - standard-cell area without fill (sign-off), um2; wire
     - 568,005; 1.752 m
     - 566,407; 1.759 m
   * - strict antenna, worst metal ratio
     - 172.6
     - 175.0
   * - spares; worst point from a group; largest group spread
     - 437 in 23 groups; 223.8 um; under 40 um
     - 437 in 23 groups; 222.0 um; 32.4 um
   * - static IR drop, worse rail
     - 0.69 mV (0.057%)
     - 0.61 mV (0.051%)
   * - power on the workload, typical, 140 MHz
     - 39.43 mW
     - 39.56 mW
   * - equivalence of the final netlist with the RTL
     - 1,417 of 1,417
     - 1,417 of 1,417
   * - sign-off's bench time (rtl_simulation_s, limit 40 s)
     - 10.695 s
     - 16.467 s

Figures worse than release 4.3's, and why:

- The shift mode's setup slack at slow fell to +1.494 ns; shift has 50 ns of
  budget and no goal.
- The strict antenna ratio rose to 175.0 against its target of 180: a new
  route.
- Power rose by 0.13 mW (0.3%), within the 40.5 mW goal, and the wire by
  0.4%: the placement stage's setup repair and a new route.
- The placed stage spread is 1.375 ns, 0.054 ns under its limit (release
  4.3's placement: 1.122 ns); the routed spread is lower than 4.3's.

Reset clears
------------

The reset clear check, worst pin of each kind, on release 4.3's layout
(rebuilt from 29a7497, final DEF sha256 ca2da3ceb46c683a..., the same as run
r20's) and on release 4.4's::

    release 4.3
    setup (slow): 180 SRAM pins and 9 clock-gate pins reached, worst -0.979 ns
      GATE     -0.346 ns  u_register_bank.u_pulse_gate.u_cell/GATE  through u_corrector.engine_busy$_DFF_PP0_/RESET_B
      MEN      -0.979 ns  u_corrector.u_drive_memory.u_macro/B_MEN  through u_corrector.engine_busy$_DFF_PP0_/RESET_B
      REN      -0.485 ns  u_playback.u_playback_table1.u_macro/A_REN  through u_corrector.engine_busy$_DFF_PP0_/RESET_B
      WEN      -0.971 ns  u_corrector.u_drive_memory.u_macro/B_WEN  through u_corrector.engine_busy$_DFF_PP0_/RESET_B
    hold (fast): 180 SRAM pins and 9 clock-gate pins reached, worst +1.042 ns

    release 4.4
    setup (slow): 180 SRAM pins and 9 clock-gate pins reached, worst +0.921 ns
      DIN      +0.921 ns  u_playback.u_playback_table0.u_macro/A_DIN[24]  through u_corrector.table_write_enable$_DFF_PP0_/RESET_B
      MEN      +1.120 ns  u_capture.u_capture_bank0.u_macro/B_MEN  through u_capture.bank_write_enable[0]$_DFF_PP0_/RESET_B
      WEN      +1.124 ns  u_capture.u_capture_bank0.u_macro/B_WEN  through u_capture.bank_write_enable[0]$_DFF_PP0_/RESET_B
    hold (fast): 180 SRAM pins and 9 clock-gate pins reached, worst +0.896 ns
    RESET CLEAR CHECK PASS

On trial t0, laid out by release 4.3's flow, the path to playback table 1's
write enable left the synchronizer at 2.02 ns, reached the clear of
engine_busy at 4.55 ns through a reset tree whose last six stages were
sg13g2_buf_1 and buf_2 cells from the repair stages (the recovery checks had
about +1 ns of slack), and took 3.4 ns more through weak gates to the pin,
whose required time was 7.75 ns. With the clear paths timed, the repair sized
that tree and those gates, and d_clear, which runs through the same tree to
the acknowledge's clear, fell from 3.33 ns (release 4.3) to 1.67 ns.

Placed stage balance
--------------------

make ci on a clean clone of the first release commit (9795788, layout t2b)
failed at check-stages on the placed design, which it times with ideal clocks
and placement wires::

    corrector  stage2        415      7.133  u_corrector.u_filter.stage1_error[1]$_DFF_PP0_/Q -> u_corrector.u_filter.gen_tap[6].stage2_sum[31]$_DFF_PP0_/D
    playback   stage5         28      5.572  u_playback.stage4_rows[4][2]$_DFF_PP0_/Q -> u_playback.stage5_dac_data[0]$_DFF_PP0_/D
    FAIL stage balance: spread 1.56 ns (limit 1.429 ns)

Release 4.3's placement gives 1.122 ns (stage2 at 6.679 ns). The new
netlist's placement left gen_tap[6] 0.45 ns behind the other taps, through
two long wires on sg13g2_a21oi_1 drivers (0.70 and 0.76 ns of slew) that only
the post-tree repair sized. The routed spread of t2b was 1.129 ns. The
placement stage now repairs setup after its design repair, with ideal clocks
(trial t4): stage2 at 6.947 ns, placed spread 1.375 ns, routed 0.963 ns. That
repair stops at -0.342 ns, on paths into and out of the SRAMs that need the
SRAM clock lead of the tree stage.

Bench runs
----------

The twelve bench runs on the RTL (make check-bench, each run in a folder of
its own) all pass. The ten runs other than marker print the same log, byte
for byte, as release 4.3's RTL and bench (29a7497) do. The marker runs end
with the publishes at the end of a pass:

- 69 cases in each marker run: 63 with a marker at W - 1, W or W + 1 and a
  STATUS read at each edge from W - 3 to W + 3, six with a swap command that
  waits behind the pass; at most 10 clk_cfg cycles stretched, the longest
  36.419 ns.
- marker runs 194,298 and 195,311 clk_dsp cycles (4.3: 117,270 and
  118,287).
- On mutant_pass_end_swap (release 4.3's corrector) the run fails with
  NSSS where NNNN is expected for a marker at W after COMMAND 0x18 and
  after 0x08 then 0x10, SNNN where NSSS is expected for a swap command that
  waits behind a publish, and a STATUS read at W + 1 with update_busy 0 and
  swap_pending 0 before the exchange. The two register-bank mutants fail on
  the waiting swap command. make ci runs all three and the marker run at
  clk_cfg 36.486 ns, which must fail for lack of room to place its reads.

Working-tree run
----------------

The working tree at f595a31 built the layout into build/drongo_awg (the same
final DEF as trial t4) and ran `signoff run --record` into a folder of its
own, beside make final-checks, then check-stages, check-reset, clock-map,
timing-classes, holdoff-delay, handoff and read-views (against the record
run's report)::

    SIGNOFF PASS drongo_awg: 30 passed; not applicable: frozen, levels, faults, record
                             (goals 8 of 8, drc 3 of 3 in 1,892 s)
    figures: power_mw=39.562 setup_slack_ns=0.12015 hold_slack_ns=0.069258 die_area_um2=1.8831e+06
    clock insertion and skew: PASS (slow skew 0.547 ns against the routed target of 0.57 ns; limit 0.6 ns)
    PASS strict antenna target: worst metal ratio 175.0, target at most 180
    compare points proven: 1417 of 1417
    RESET CLEAR CHECK PASS
    PASS stage balance: spread 0.963 ns (limit 1.429 ns)
    RESET STATE PASS (RTL and final netlist)
    HOLDOFF DELAY PASS: d 2.605 ns (d_clear 1.670, d_request 0.805, spread 0.130) against 5.600 ns
    PASS views 15 of 15, lef 7 items, lef_pins 7 items, sdc 30 items, liberty 9 items, gds 6 items

The scan shift, clone, spare and TopMetal2 checks passed as well. The record
run wrote runs/signoff.csv, which the release commit holds. The same steps on
t2b at eb2c33a had passed as well (setup +0.131 ns, skew 0.555 ns, reset
clears +0.953 ns), before make ci found the placed stage spread.

Release run
-----------

Release 4.4 is commit 2a12769. A fresh clone of it, with an empty build folder
and an empty HOME, ran `make signoff` in 53.1 minutes (8 threads a stage, make
ci of the same commit beside it for its first 10.4 minutes, and `signoff run
--release` beside it from the 14th minute): the tool check, synthesis, layout
with the clock tune and the pictures, hand-off views, the whole sign-off beside
the final checks, the stage balance and reset state, the clock picture, the
timing classes, the hold-off delay and the readings of the views. The final
DEF is the working tree's byte for byte (sha256 387937839c106592...), so the
figures above stand::

    PASS tools: 18 commands, and the Python modules in python3, /opt/eda/bin/python3 and KLayout
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
                             (goals 8 of 8, record 19 of 19, drc 3 of 3 in 2,329 s)
    figures: power_mw=39.562 setup_slack_ns=0.12015 hold_slack_ns=0.069258 die_area_um2=1.8831e+06
    clock insertion and skew: PASS (slow skew 0.547 ns against the routed target of 0.57 ns; limit 0.6 ns)
    PASS strict antenna target: worst metal ratio 175.0, target at most 180
    compare points proven: 1417 of 1417
    RESET CLEAR CHECK PASS
    PASS stage balance: spread 0.963 ns (limit 1.429 ns)
    RESET STATE PASS (RTL and final netlist)
    HOLDOFF DELAY PASS: d 2.605 ns (d_clear 1.670, d_request 0.805, spread 0.130) against 5.600 ns
    PASS views 15 of 15, lef 7 items, lef_pins 7 items, sdc 30 items, liberty 9 items, gds 6 items

The goals (8 of 8) and the record (19 of 19) passed, so every figure of the
working-tree run stands. The scan shift, clone, spare and TopMetal2 checks
passed as well. The pictures of this record and the README's outline picture
are the ones this run drew.

`signoff run --release` on the same tree, into a folder of its own::

    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults        (16.1 min, beside make signoff)

Its bars allow nothing open.

make ci on a fresh clone of 2a12769 passed in 10.4 minutes (624 s), beside
the make signoff run; on a fresh clone of f595a31 it passed in 10.4 minutes
(621 s) beside the working tree's sign-off, and on 9795788 it failed at the
placed stage balance (section Placed stage balance).

Hand-off views
--------------

Written by `make handoff` into build/drongo_awg/handoff/ of the clean tree and
read by `make read-views`. The LEF, netlist, Liberty and SDC views have the
working tree's checksums; the GDS and SPEF differ from them in their date
stamps.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256
   * - drongo_awg.gds
     - 45,062,770
     - c76c5b03e446b538b90c7a7c3b255b71e9116f001e9be5776c0822b7a1e6e738
   * - drongo_awg.lef
     - 86,782
     - edc75ede62603f5b7a5cc3455d370cc76d16c89ad9a2a84e6967f192ca679e5c
   * - drongo_awg.v
     - 4,663,032
     - 956c9797fe8ec8a51e53418b7dc43d6c9c06635eaa3fe4f6e68ddd13ba654411
   * - drongo_awg_slow.lib
     - 548,899
     - 1268626d9e2625bfaa4a467bdd610670af0c7788db1a9cd6d0843702c76f1c8e
   * - drongo_awg_typ.lib
     - 554,507
     - 79dc61d00b47466904d2c9f0f7ad028ae968bc4353a60bd8d70e9bdd2ffbc5d8
   * - drongo_awg_fast.lib
     - 551,549
     - 03166214506f16ec5e6afe7ec6c3fb2078377492b99afa877824e20073152f31
   * - drongo_awg_slow.spef
     - 37,523,950
     - cd55e4c5e49685dfb156bf563fcd7f36cc2fc45da46db62afe568e43ef6364f2
   * - drongo_awg_typ.spef
     - 37,523,949
     - b14dff86352f1afad4817a62c6a8438ef2d020f9766c62a190ee8eb8e1b1d760
   * - drongo_awg_fast.spef
     - 37,523,950
     - 0cd45ca5f6c439b0592ba69c69afd5259865ddcbe07feca32f75e49297346319
   * - drongo_awg_func_slow.sdc
     - 92,310
     - 59c8a881f04350caa1ba90422bc04ed3d1cc438c674e93314c7d1faead8e926f
   * - drongo_awg_func_typ.sdc
     - 93,550
     - a9c059ae8ac804ee65650006a1859634906ecf5ddc7e337dc9f162a2b02628f9
   * - drongo_awg_func_fast.sdc
     - 92,430
     - 4006f49d77c2bb59f933ca31bb1f76d629efeb08709869b3c9b4327e759dbab6
   * - drongo_awg_shift_slow.sdc
     - 97,310
     - 7180e21c65c8a168426b9b260e1701dfbaa714362168a5e54c54552a40d8c4e4
   * - drongo_awg_shift_typ.sdc
     - 98,550
     - b3f58e1f42df7593386b4db47ec8e019833961c747d28c0f3a686b53c3b3cd21
   * - drongo_awg_shift_fast.sdc
     - 97,430
     - eb86e975fb9cca48f82c99af0d204f7e94feb1731a0cb4bea9e071db28fa6337

What was not checked
--------------------

- The reset clear check judges the clear paths into the SRAM pins and the
  clock-gate enables. The clears into the clk_dsp registers and the ports are
  left untimed by reason (specification, section Resets), as sign-off leaves
  them.
- The publishes at the end of a pass take the pass end from the design's own
  SRAM writes and cover publish passes only (integration notes, Known
  limits).
- The notes of the whole sign-off run, check by check, are those of release
  4.0 (runs/r16_release.rst). Not judged by sign-off: the reads against their
  floors, the SRAM clock slew, the leads and the skew against its target (the
  project's clock check), the reset clears (the reset clear check), the stage
  balance, the hold-off delay (make holdoff-delay), and the MTBF and ATPG.
