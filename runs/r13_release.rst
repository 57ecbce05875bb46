r13: release 3.0, a 140 MHz speed grade
========================================

Release 3.0 is release 2.1's function laid out again for clk_dsp at 7.143 ns
(140 MHz) at the slow corner, in release 1.0's outline, pins and pin order
(specification, section Speed grade). Run r11 timed release 2.0's layout at
that period and found only the SRAM reads short; run r12 found how the clock
tree makes them fit. This record holds the release layout's figures against
release 2.0 at 8.333 ns, the release run, the hand-off views and what sign-off
did not check.

.. image:: images/r13_release.png

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - effect
   * - rtl/ and tb/ are the patched copies that make wrote at 03fdb65
     - the locked bench is release 2.1's
     - lock 3 of 3; cmp of every RTL and bench file against a fresh
       make eco-sources of 03fdb65; STATUS[10] is an ordinary register in
       scan chain 5; the ECO 2 build left main
   * - clk_dsp at 7.143 ns from one SDC variable; every bench run but resets
       at that period
     - the grade
     - sign-off times and runs the workload at 7.143 ns
   * - SRAM clock leads by query, per macro kind, and a lagging buffer for the
       SRAM read registers (flow/cts.tcl)
     - a 2P read needs 0.42 ns over its read register, which the lead alone
       could not give within the 0.6 ns skew (run r12)
     - SRAM pins 0.358 to 0.423 ns before the register mean, read registers
       up to 0.141 ns after it, skew 0.564 ns; setup +0.056 ns
   * - register clones merged into their source before the equivalence proof
     - placement now clones two bits of the filter's error register, and the
       proof found no partner for a copy
     - 1,417 of 1,417 points proven
   * - the hold-off bound per grade: clk_cfg at 27.41 MHz or faster at 140 MHz
     - review finding SG-04
     - interface note, probe at 36.49 ns

Synthesis and repair aim at 7.143 ns with the same 0.85 ns setup margin and
0.10 ns hold margin as release 2.0 (specification, section Speed grade, says
why the margin stays). Synthesis gave 31,660 cells (30,317 at 8.333 ns).

Figures
-------

Release 2.0 at 8.333 ns from run r09_release and, where r09 has no such
figure, from a rebuild of 03fdb65 timed with its own SDC by make
timing-classes (SLACK_LIMIT = 2.0). Release 3.0 at 7.143 ns from the whole
sign-off of the working tree, whose layout the release run rebuilt byte for
byte, and from the project's checks of that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, 8.333 ns
     - release 3.0, 7.143 ns
   * - setup slack, func, slow / typ / fast (ns)
     - +1.132 / +2.356 / +2.877
     - +0.056 / +1.267 / +1.738
   * - hold slack, func, slow / typ / fast (ns)
     - +0.259 / +0.146 / +0.067
     - +0.314 / +0.178 / +0.041
   * - setup slack, shift, slow / typ / fast (ns)
     - +2.795 / +4.933 / +6.170
     - +1.922 / +3.941 / +5.093
   * - hold slack, shift, slow / typ / fast (ns)
     - as func
     - +0.314 / +0.178 / +0.041
   * - DAC output setup against the pin, slow; hold, fast (ns)
     - +1.437; +0.811
     - +0.436; +0.790
   * - ADC input setup against the pin, slow; hold, fast (ns)
     - +2.727; +0.315
     - +1.377; +0.353
   * - clk_dsp insertion, register mean and largest, slow (ns)
     - 1.662 / 1.731
     - 1.586 / 1.727
   * - clk_dsp skew over all sinks, slow / typ / fast (ns)
     - 0.467 / 0.290 / 0.195
     - 0.564 / 0.366 / 0.259
   * - stage spread, routed (check-stages)
     - 0.526 ns of 1.667
     - 1.184 ns of 1.429
   * - function cells (synthesis, TAPS = 13); standard-cell area without fill
     - 30,317; 566,964 um2
     - 31,660; 573,316 um2
   * - wire length (sign-off)
     - 1.974 m
     - 1.941 m
   * - strict antenna, worst metal ratio; diodes
     - 174.7 (Metal4); 108
     - 174.2 (Metal4); 108
   * - spares; worst point from a group's centre
     - 570 (1.88%) in 30 groups; 233.1 um
     - 570 (1.80%) in 30 groups; 233.1 um
   * - static IR drop, worse rail
     - 0.58 mV (0.05%)
     - 0.84 mV (0.07%)
   * - power on the workload, typical
     - 34.37 mW at 120 MHz
     - 39.83 mW at 140 MHz

Each SRAM's lead and its worst read, at the slow corner. The lead is the
clock check's (no derate); the slack is the timer's, with the derates.

.. list-table::
   :header-rows: 1

   * - SRAM
     - kind
     - 2.0: lead; read slack (ns)
     - 3.0: lead; read slack (ns)
   * - u_capture.u_capture_bank0
     - 2P 512x32
     - 0.361; +1.132
     - 0.399; +0.086
   * - u_capture.u_capture_bank1
     - 2P 512x32
     - 0.398; +1.140
     - 0.388; +0.089
   * - u_corrector.u_drive_memory
     - 2P 512x32
     - 0.372; +1.140
     - 0.378; +0.056
   * - u_corrector.u_target_memory
     - 1P 512x16
     - 0.360; +1.232
     - 0.364; +0.373
   * - u_playback.u_playback_table0
     - 1P 512x32
     - 0.366; +1.319
     - 0.358; +0.179
   * - u_playback.u_playback_table1
     - 1P 512x32
     - 0.239; +1.153
     - 0.423; +0.131

The drive memory's read is the block's worst setup path: its read registers
lag the mean least (about 0.05 ns), as the picture below shows.

.. image:: images/r13_clock_arrival.png

Power by part from sign-off's per-instance figures (scripts/power_breakdown.py),
in mW. Release 2.0's column times 140/120 gives what the grade costs with no
change but the clock:

.. list-table::
   :header-rows: 1

   * - part
     - release 2.0, 120 MHz
     - times 140/120
     - release 3.0, 140 MHz
   * - flops
     - 12.55 (3,826)
     - 14.64
     - 14.65 (3,831)
   * - clock tree
     - 4.63 (771 buffers)
     - 5.40
     - 5.63 (612 buffers)
   * - clock gates
     - 0.02
     - 0.02
     - 0.02
   * - SRAMs (6)
     - 14.12
     - 16.47
     - 15.58
   * - combinational and other
     - 3.05
     - 3.56
     - 3.94
   * - total
     - 34.37
     - 40.10
     - 39.83

The clock tree is 0.23 mW over the scaled figure, for the 120 lagging
buffers of the read registers, though it has fewer buffers in all. The logic
is 0.38 mW over, from the faster cells that synthesis and repair chose at
7.143 ns (31,660 cells against 30,317). The SRAMs draw 0.89 mW less than
the scaled figure: the workload runs the same number of cycles, and the
macros' power follows their accesses more than the clock.

Figures worse than release 2.0's, and why:

- Setup slack at every corner and mode: the period is 1.19 ns shorter, and the
  2P reads take what the skew leaves (specification, section Speed grade).
- Hold at the fast corner, +0.041 ns (func and shift), on a path of the
  register port; the hold margin of the repair is 0.10 ns as before.
- Skew, 0.564 ns: the SRAM leads and the read register lag are made to use
  it. It stays under 0.6 ns.
- Stage spread, 1.184 ns: the DAC stage (5.17 ns) came out shorter with the
  synthesis at 7.143 ns, while the longest stage is bound by the period
  (6.36 ns); the spread stays under a fifth of the period.
- Cells and area, +4.4% and +1.1%: synthesis and repair for the shorter
  period. IR drop, +0.26 mV, with the power.

Finding F9 of release 2.1's review: read_data[9]'s D pin, the worst setup
endpoint of 2.1 through the ECO's wires (+1.120 ns at 8.333 ns), has +1.688 ns
at 7.143 ns now that the function is in the RTL (make eco-slack-tables on the
final layout, slow corner; hold +0.331 ns at fast).

What sign-off did not check
---------------------------

The notes of the whole sign-off run, check by check, are those of release 2.0
(runs/r09_release.rst) with these differences:

- rtl: 392 of 12,656 compare points rest on 20,000 random cycles, the same
  u_corrector.stage3_delta logic as before. The project's own proof of the
  final netlist (clones merged into their source, which scripts/merge_clones.py
  allows only where a clone's D, RESET_B, CLK and SCE come from its source's
  nets) proves all 1,417 of its compare points.
- size: the design has 30,703 of the 64,000 cells planned (sign-off's count
  without buffers and ties; synthesis gives 31,660).
- bench: the two resets runs are timed at 8.333 ns, not 7.143 ns; at 7.143 ns
  the locked bench fails them on a completed in-flight read that it takes for a
  replay (design review, SG-09). No sign-off run exercises a reset at the grade's
  period. The reset hold-off probe at 7.143 ns counts every execution and
  passes; it is zero-delay and finds a fault only beyond a clk_cfg of about six
  clk_dsp periods, so the 27.41 MHz floor rests on the interface note's
  derivation. Its d of 5.6 ns comes from release 1.1's layout; on this layout,
  at the slow corner with the sign-off derates, d_clear is 3.83 ns and
  d_request 0.71 ns (make holdoff-delay: OpenSTA with the clear arcs enabled,
  from the reset synchronizer through the acknowledge's clear to the clk_cfg
  synchronizer, and from request_level to the clk_dsp synchronizer), plus
  0.04 ns between the clk_dsp flops concerned: 4.58 ns, so the floor is
  cautious. It was run on the working tree's layout, the same as the release
  run's, after the release commit.

Not judged by sign-off: the SRAM lead and read register lag against their
plan (the project's clock check holds the leads to 0.30 to 0.53 ns and the
skew to 0.6 ns), the stage balance, the MTBF (an estimate with an assumed
resolution constant), and an ATPG of the block. The STATUS clear probe (F8)
shows that a set wins over a clear in the same cycle for bits 0, 1 and 10, on
the RTL only.

Release run
-----------

Release 3.0 is commit f6834cc. A fresh clone of it, with an empty build folder
and an empty HOME, ran `make signoff` in 27.0 minutes (8 threads a stage,
make ci of the same commit running beside it for its first six minutes): the
tool check, synthesis, layout, hand-off views, the whole sign-off beside the
final checks, the stage balance and reset state, the clock picture, the timing
classes and the readings of the views. The final DEF is byte-identical to the
working tree's (sha256 1e2f1ea4dec3a4d5...), so the figures above stand::

    PASS tools: 18 commands, and the Python modules in python3, /opt/eda/bin/python3 and KLayout
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
                             (goals 6 of 6, record 19 of 19, drc 3 of 3 in 1,218 s)
    clock insertion and skew: PASS
    TopMetal2 spacing: PASS
    scan shift: PASS
    clone list: PASS
    PASS strict antenna target: worst metal ratio 174.2, target at most 180
    compare points proven: 1417 of 1417
    spare check: PASS
    PASS stage balance: spread 1.184 ns (limit 1.429 ns)
    RESET STATE PASS (RTL and final netlist)
    PASS views 15 of 15, lef, lef_pins, sdc (30 items), liberty, gds

`signoff run --release` on the same tree, into a folder of its own, after make
signoff had ended::

    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults        (7.9 min)

Its bars allow nothing open. make ci on a fresh clone of the same commit
passed in 5.5 minutes (328 s),
with the resets run at 7.143 ns as its one expected failure (24 passed, 1
xfailed in tests/test_checks.py). runs/signoff.csv holds the figures written
with --record on the working tree, whose layout is the same.

Hand-off views
--------------

Written by `make handoff` into build/drongo_awg/handoff/ of the clean tree and
read by `make read-views`, against the figures of its sign-off run.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256
   * - drongo_awg.gds
     - 47,316,632
     - b08115f1c754baf24fea901bed77fd71271bb131d15f60a77f1f1f6bd33693c5
   * - drongo_awg.lef
     - 86,759
     - e6b7e44c6fb8dea1a53b50eb0def3773dbc1240faf7336ef98b16d7a637f5b3e
   * - drongo_awg.v
     - 4,667,110
     - 17c5ca77539b40aeebb192509a15e8c93a36b5066a855d5f359cfeaabc1b4afe
   * - drongo_awg_func_slow.sdc
     - 92,968
     - df2b51dd8ad4a877c666d3de7bc741b0182f15d5154173c46f6aa4ea0bdefa99
   * - drongo_awg_func_typ.sdc
     - 93,550
     - 52a7797852363995ea6f325aed4fb342e91cdb42d14850036d4f76ad3d835b64
   * - drongo_awg_func_fast.sdc
     - 94,254
     - 8cdad740387a2d23b71d1c9c40c74c57e750e5949ea17ccc16978d81c0aeffc4
   * - drongo_awg_shift_slow.sdc
     - 97,968
     - 217839ac28fd50f47f1b4f38901b18f37cf90bc5d0d618e446d7cfa35a1c519a
   * - drongo_awg_shift_typ.sdc
     - 98,550
     - df259292bafb89e9b4491da23c7f105f4f5bcdc27d974ca50614f6a64b4a846f
   * - drongo_awg_shift_fast.sdc
     - 99,254
     - f0f116311480585019c45e8f649accb58ae2bb5f8d9e68139856c4b55a2054ca
   * - drongo_awg_slow.lib
     - 555,319
     - 3e633e5cf40cb50bfca8769f6358550f47e311ff88024c6cdb024cf3db49a028
   * - drongo_awg_typ.lib
     - 553,028
     - c183fa1f9853474a0e7dd55231195333b05f696c13319f584b91fc3b649c9d0a
   * - drongo_awg_fast.lib
     - 543,881
     - 24cad923f166c988ae0ee2d508384959ca287cd89ec4f86a34ff6e1269f1d3f5
   * - drongo_awg_slow.spef
     - 37,624,121
     - 01017acf26069ba40623103fdca3e397e10cbec26d33df6dc6cb0474ae0b50d0
   * - drongo_awg_typ.spef
     - 37,624,120
     - 4e8afaee0156e7af6670f22160c0176b6c7d0388ac94938b764a651de159634e
   * - drongo_awg_fast.spef
     - 37,624,121
     - 94340cff88999288df890d38981970fa72f76bc6513fe050fda611ff5d88ebec

The LEF, netlist, Liberty and SDC are byte for byte the working tree's. The
LEF's pins and outline equal release 1.0's (check-lef-pins, 3 items); its
antenna figures are new with the netlist, so its bytes differ from 2.1's. The
constraints hold clk_dsp at 7.143 ns. What was read of each view is as in
runs/r09_release.rst, section Hand-off views.
