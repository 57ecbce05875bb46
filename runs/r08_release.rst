r08: ECO 1 and release 1.2
==========================

Sign-off's power table of release 1.1 (run r07_release, typical corner,
workload run) put 16.3 of its 36.7 mW in the six SRAMs, 6.3 mW of it in the
two playback tables. The active table was read in every cycle, also while no
pulse was live, and a publish read the target memory whose errors it forces to
0 (specification, section Memory enables). Release 1.2 stops both reads as an
ECO on release 1.1's routed database (specification, section ECO 1), with a
goal of at most 35.7 mW.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - effect
   * - each playback table enabled by (stage1_select == t) ? live_sample :
       idle_enable, live_sample = stage1_valid & (stage1_amplitude != 0)
     - the DAC rank gives 0 for a sample of amplitude 0, whatever the table
       word
     - tables enabled in 0.538 and 0.518 of the workload's cycles (0.938 and
       0.708)
   * - target enabled by read_enable | port_target
     - read_enable is issue_fresh outside a publish
     - 512 reads fewer for each publish
   * - eco/rtl.patch and eco/tb.patch, applied by make to a copy
     - rtl/ and tb/ stay at release 1.1, so that make rebuilds its database
     - 30,317 cells when the patched RTL is synthesized for the proofs (30,175)
   * - flow/eco.tcl on release 1.1's final database
     - nothing is synthesized or laid out again
     - 9 cells added, no start cell moved, resized or removed

Cells and nets
--------------

From build/drongo_awg_eco1/final/eco_changes.txt (scripts/eco_report.py, the
release 1.1 DEF against the ECO's):

::

    cells added (fill aside)    9
      added  eco1_amplitude_or   sg13g2_or4_1  at (1216.32, 548.10) FS
      added  eco1_amplitude_or0  sg13g2_or4_1  at (1212.48, 544.32) N
      added  eco1_amplitude_or1  sg13g2_or4_1  at (1212.48, 548.10) FS
      added  eco1_amplitude_or2  sg13g2_or4_1  at (1216.32, 544.32) N
      added  eco1_amplitude_or3  sg13g2_or4_1  at (1208.64, 544.32) N
      added  eco1_live_and       sg13g2_and2_1 at (1210.08, 548.10) FS
      added  eco1_live_buffer    sg13g2_buf_2  at (1476.48, 979.02) FS
      added  eco1_table0_mux     sg13g2_mux2_1 at (1256.16, 971.46) FS
      added  eco1_table1_mux     sg13g2_mux2_1 at (1702.56, 979.02) FS
    cells removed (fill aside)  0
    cells moved                 0
    fill cells removed 16, added 7, resized 4
    nets added                  9
    nets rerouted               29
    nets moved by the router alone  6, 1 of them clock nets

The target's OR gate (_28061_) kept its place; its A input moved from the
buffered issue_fresh (net2335) to u_corrector.read_enable. The muxes took
their select from net2527 (table 0, ~active_table) and net2530 (table 1,
active_table), the nearest nets of the active_table tree with a load to spare.
The 23 nets touched by the ECO are listed in eco_nets.txt; the detailed route
also moved _00810_, _05257_, net1422, net4947,
u_register_bank.increment_shadow[67] and the clock leaf net
clknet_leaf_38__00278_ to clear its first shorts. Sign-off's frozen check
counts 9 cells added, 0 removed, resized or moved, and 38 nets rerouted (the
29 and the 9 new ones).

The antenna repair of the touched nets, at a margin of 20% below the limits
with every other net held, found nothing to repair (0 violations on the global
routes).

.. image:: images/r08_eco_cells.png

Slack at the enable pins
------------------------

scripts/eco_pin_slack.tcl, func mode, the corner's SPEF, with the SDC's
derates (make eco-enable-slack):

.. list-table::
   :header-rows: 1

   * - A_MEN of
     - setup slow, 1.1
     - setup slow, 1.2
     - hold fast, 1.1
     - hold fast, 1.2
   * - u_playback_table0
     - 3.248
     - 3.055
     - 0.341
     - 0.401
   * - u_playback_table1
     - 2.319
     - 2.221
     - 0.583
     - 0.599
   * - u_target_memory
     - 2.971
     - 2.971
     - 0.363
     - 0.295

The select path gained the mux, so the table pins lost about 0.1 to 0.2 ns of
setup and gained hold. The target's new input comes from a register nearer to
the OR gate than the buffered issue_fresh did, so its hold slack fell by 68 ps
and is still met.

Figures
-------

Release 1.1 from run r07_release, release 1.2 from the whole sign-off of the
ECO configuration on the working tree, whose layout the release run rebuilt
byte for byte (section Release run).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, func, slow / typ / fast (ns)
     - +0.794 / +3.270 / +3.627
     - +0.794 / +3.270 / +3.627
   * - hold slack, func, slow / typ / fast (ns)
     - +0.246 / +0.148 / +0.062
     - +0.246 / +0.148 / +0.062
   * - setup slack, shift, slow / typ / fast (ns)
     - +5.164 / +6.368 / +7.044
     - +5.164 / +6.368 / +7.044
   * - clk_dsp insertion, register mean and largest, slow
     - 1.519 / 1.589 ns
     - 1.519 / 1.589 ns
   * - clk_dsp skew over all sinks, slow; SRAM lead
     - 0.464 ns; 0.204 to 0.393 ns
     - 0.464 ns; 0.204 to 0.393 ns
   * - strict antenna, worst metal ratio
     - 198.5 of 200
     - 198.5 of 200 (Ant.b Metal3, the same net)
   * - cells added, removed, resized, moved (frozen check)
     - none
     - 9, 0, 0, 0
   * - power on the workload, typical
     - 36.69 mW
     - 34.76 mW

The setup slacks in this table are sign-off's (the func slow figure to the
third decimal is 0.79431 ns in 1.1 and 0.79386 ns in 1.2); the flow's own
report gives +2.460 and +2.935 ns at the typical and fast corners, read with
other derates, in both releases.

Power by part and for each SRAM, from sign-off's per-instance figures
(scripts/power_breakdown.py), in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1
     - release 1.2
   * - flops (3,766)
     - 12.55
     - 12.58
   * - clock tree (602 buffers)
     - 5.08
     - 5.08
   * - clock gates (9)
     - 0.02
     - 0.02
   * - SRAMs (6)
     - 16.32
     - 14.12
   * - combinational and other
     - 2.73
     - 2.97
   * - total
     - 36.69
     - 34.76

.. list-table::
   :header-rows: 1

   * - SRAM
     - release 1.1
     - release 1.2
   * - u_playback.u_playback_table0
     - 3.566
     - 2.084
   * - u_playback.u_playback_table1
     - 2.711
     - 2.008
   * - u_corrector.u_drive_memory
     - 3.932
     - 3.932
   * - u_capture.u_capture_bank0
     - 2.498
     - 2.498
   * - u_capture.u_capture_bank1
     - 2.220
     - 2.220
   * - u_corrector.u_target_memory
     - 1.389
     - 1.376

The plan expected about 34.6 mW (specification, section ECO 1, after review
finding ECO-01); the tables came out at -1.48 and -0.70 mW against -1.44 and
-0.67 expected. The combinational part rose by 0.24 mW and the stage 3 row
registers by about 0.03 mW. While no table is read, the read rank keeps the
last live word, whose difference times read_fraction, which follows pulse 3's
phase in every cycle, keeps the stage 3 adders toggling. That release 1.1's
reads between pulses returned words that left these adders quiet is the likely
cause, read from the per-instance table; it was not traced in a simulation.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - decision
   * - enable on stage1_valid alone
     - stage1_valid is u_phase's input_valid, high in all but the first
       cycle after reset: no read saved
     - live_sample takes the amplitude as well
   * - remove_fillers with the start cells already LOCKED
     - the fill stayed, and detailed_placement failed on the new cells
       (DPL-0036)
     - the fill goes before the lock
   * - new cells and nets of one name (eco1_amplitude_any)
     - sign-off's netlist reader stopped: a cell may not take the name of a
       signal
     - cells and nets named apart (eco1_amplitude_or, eco1_amplitude_any)
   * - the mux select from the net that fed the old enable's gate
     - rebuffer2526/Y at fanout 9 against Liberty's 8 (review ECO-03)
     - the nearest carrier net with a load to spare; the script stops on any
       net over 8
   * - a make of the ECO build without ECO_START_DB
     - the stock stages laid the patched RTL out anew in the ECO's folder, and
       a later run of the clone check remade the base's clone list through
       the placement rule (same content)
     - discarded; the ECO's make always sets ECO_START_DB, and the scan chain
       and clone lists of the base are passed under names that only the
       checks read
   * - goal cells_added at most 8
     - 9 cells: goals failed in the first whole run of the ECO configuration
     - the plan's ceiling of 12 (9 cells and a diode on each long new net)

Whole sign-off of the working tree
----------------------------------

The first whole run of the ECO configuration on the working tree (its own
output folder) passed every check but goals, where the file still held a
trial ceiling of 8 cells, and record, which had no row for the configuration::

    PASS  frozen       6 of 6 items passed, 176 s
    PASS  power        4 of 4 items passed, 308 s
    PASS  drc          3 of 3 items passed, 1421 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail cells_added: 9 (at most 8)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for drongo_awg_eco1: run once with --record, and commit it
    SIGNOFF FAIL drongo_awg_eco1 (not signed off): 30 passed; failed: goals, record; not applicable: levels, faults

With the plan's ceiling of 12, the same tree ran the whole sign-off with
--record, which wrote the configuration's 17 figures to runs/signoff.csv::

    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS drongo_awg_eco1: 31 passed; not applicable: levels, faults, record

The final checks, stage balance, reset state and view readings of the ECO
layout on that tree::

    clock insertion and skew: PASS
    TopMetal2 spacing: PASS
    scan shift: PASS
    PASS strict antenna: 0 markers over the limits
    FIGURE strict_antenna_worst_metal_ratio 198.5 (limit 200) Ant.b_Metal3 at (606.78,522.4;606.78,522.95;606.91,522.95;606.91,522.4)
    compare points proven: 1417 of 1417
    PASS equivalence: Verdict: EQUIVALENT (exit 0)
    PASS stage balance: spread 0.789 ns (limit 1.667 ns)
    RESET STATE PASS (RTL and final netlist)
    PASS lef_pins       3 items pass
    PASS lef, sdc, liberty, gds

The strict antenna run's worst ratio is at the same Metal3 place as in release
1.1, on a net that the ECO did not touch. Its listing (every gate from half
the limits up) holds gates of the new cells at 157.4 (a table 0 mux input),
134.1 and 110.6 (OR4 inputs), read from its marker database by their place;
every other gate of the new cells is below the listing threshold of 100. The
clock check gives the figures of release 1.1 to the picosecond: the moved clock
leaf net changed no arrival at that resolution.

Release run
-----------

Release 1.2 is commit f513bff. A fresh clone of it, with an empty build
folder and an empty HOME, ran `make signoff` in 47 minutes (8 threads a
stage, with make ci running beside it for part of the time): the tool check,
synthesis and layout of release 1.1, the ECO, the hand-off views of both
layouts, the whole sign-off of both configurations side by side, the final
checks of both layouts, their stage balance and reset state, and the
readings of their views. The final DEF of release 1.1 is byte-identical to the
recorded one (sha256 f1cde231ef0bab14...), and the ECO's final DEF to that of
the working tree's run (225e08bf5e53c0fc...), so the figures above stand::

    PASS tools: 18 commands, and the Python modules in python3, /opt/eda/bin/python3 and KLayout
    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS drongo_awg_eco1: 32 passed; not applicable: levels, faults

The final checks, release 1.1's layout first, then the ECO's::

    clock insertion and skew: PASS                  clock insertion and skew: PASS
    TopMetal2 spacing: PASS                         TopMetal2 spacing: PASS
    scan shift: PASS                                scan shift: PASS
    No register was cloned.                         No register was cloned.
    strict antenna worst 198.5 (limit 200)          strict antenna worst 198.5 (limit 200)
    equivalence 1417 of 1417 proven                 equivalence 1417 of 1417 proven (patched RTL)
    release 1.0's RTL: 1390 of 1390 proven          (not run: the ECO changes two SRAM enables)
    PASS stage balance: spread 0.789 ns             PASS stage balance: spread 0.789 ns
    RESET STATE PASS (RTL and final netlist)        RESET STATE PASS (patched RTL and ECO netlist)
    PASS views 11 of 11, lef, lef_pins, sdc,        PASS views 11 of 11, lef, lef_pins, sdc,
         liberty, gds                                    liberty, gds

`signoff run CONFIG --release` for both configurations on the same tree, side
by side, each into a folder of its own:

::

    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults        (10.6 min)
    SIGNOFF PASS drongo_awg_eco1: 32 passed; not applicable: levels, faults          (11.2 min)

Their bars allow nothing open. make ci on a fresh clone of the same commit,
run at the same time, passed in 8.7 minutes.

Hand-off views
--------------

Written by `make handoff` into build/drongo_awg_eco1/handoff/ of the clean
tree and read by `make eco-read-views`; these are the views of release 1.2:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256
     - rebuilt
   * - drongo_awg.gds
     - 46,109,328
     - 5678965c545778fb407fe3b6eecd4e24e6c3502405d5be482073dcf52848312e
     - same layout (KLayout's compare), other dates in BGNLIB and BGNSTR
   * - drongo_awg.lef
     - 86,844
     - 5b3fe01793eab363e84a7634fa8ac1e0c5c6c18dd6b57907ea002eea25357570
     - same bytes, and the same bytes as release 1.1's
   * - drongo_awg.v
     - 4,559,339
     - 04fb15aed5c875d73f2d8a790240bddfb246a608a1e590e99a4497334669a54d
     - same bytes
   * - drongo_awg_func.sdc
     - 93,558
     - 1ae3a5ac42015d827050bfce3c59510ba5f6e043b064e629136fdd1f481aed5b
     - same bytes, as release 1.1's
   * - drongo_awg_shift.sdc
     - 98,558
     - 3c96c20f986813d5318d9acc0b76c2ac6c00ab3eec63d533691b2dc106b9b8aa
     - same bytes, as release 1.1's
   * - drongo_awg_slow.lib
     - 552,502
     - 3239d3a0ad595bbbad028e41882f1ad426b0ffebe0c2a2820461c08c281cec0c
     - same bytes
   * - drongo_awg_typ.lib
     - 553,049
     - cf4a7523ead77c43d495a14505e02bc0d854e3b552a0950c4c225de2e8805f43
     - same bytes
   * - drongo_awg_fast.lib
     - 545,042
     - f0903f691395b7908ad7ba75481aa255dbca6bf738fa5122262ec2faa397ad10
     - same bytes
   * - drongo_awg_slow.spef
     - 36,996,834
     - 858509e8c200ee685796bfc48be2ef4c4e468306e429b0196ec6207b9623593b
     - other \*DATE line only
   * - drongo_awg_typ.spef
     - 36,996,833
     - 307ba67c85c637b08b5b4ba8481f8e216bee2a8e22ce1e3855b9958fff30805c
     - other \*DATE line only
   * - drongo_awg_fast.spef
     - 36,996,834
     - 676d6184026375f8a8f350f52e7e8ec6487167513cfff34119e27decf5fc185c
     - other \*DATE line only

"Rebuilt" compares with the views of the working tree's build of the same
layout, an hour earlier. The LEF's pins and outline equal release 1.0's
(check-lef-pins). Release 1.1's views, rebuilt in build/drongo_awg/handoff/ of
the same tree, are those listed in runs/r07_release.rst. What was read of each
view is as in runs/r06_release.rst, section Hand-off views, with the pin
comparison added.

What sign-off did not check
---------------------------

The notes of the whole run of the ECO configuration, check by check; they are
those of release 1.1 (runs/r07_release.rst) with the cell count of the patched
RTL:

- equiv and rtl: compared only with scan_en = 0 and test_mode = 0, and
  scan_out[7:0] not compared. The rtl check is not a full proof: 392 of
  12,635 compare points (u_corrector.stage3_delta and those behind it) rest on
  20,000 random cycles. The project's own proof of the ECO netlist against the
  patched RTL (final-checks) proves all 1,417 of its compare points, with the
  same scan constants.
- crossings: shift mode was not searched; an input that the SDC times against
  a clock is taken as synchronous unless a crossing entry names it; structure
  only.
- constrained: the resets are timed by set_max_delay alone, with no port
  budget.
- corners: the kit's extraction rules are nominal only, so the slow and fast
  corners take its capacitance times 1.12 and 0.88.
- power: the activity comes from a run without cell delays, so glitch power
  is left out.
- ir: static, with ideal supplies at the 144 VDD and 120 VSS feed points.
- routing: the router's checker skips some LEF58_ENCLOSURE rules of the LEF,
  and nets with a non-default rule were held to the LEF's spacing.
- drc and lvs: the three SRAM macros are black boxes, and DRC density was not
  checked.
- coverage: 2 points in constant functions, or in code that constants switch
  off, are not counted.
- size: 30,317 of the 64,000 cells that the limits allow (the patched RTL's
  synthesis, used for the proofs only).
- levels and faults had nothing to judge.

Not judged by sign-off and not by the project either: the ECO's gates in
scan capture (no ATPG is run), and the SRAM enables during scan shift, which
were not gated by scan_en in release 1.1 either.
