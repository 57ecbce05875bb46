r20: release 4.2, skew margin
=============================

Release 4.2 is release 4.1's design with the SRAM branches and read register
branches set once more on their routed, extracted wires (specification,
section Skew margin), for a routed clk_dsp skew of at most 0.57 ns at the
slow corner with setup slack of at least +0.08 ns. The RTL, bench, outline,
floorplan, macro placement, pins, power grid, SDC and port budgets are
release 4.1's. Run r19 holds the drift analysis and the trial layouts, and
the design review (section Skew margin, release 4.2) the findings R42-1 to
R42-14. This record holds the release layout's figures against release 4.1,
the release run, the hand-off views and what sign-off did not check.

.. image:: images/r20_release.png

The clock arrival at every register and SRAM clock pin (make clock-map, slow
corner, func mode); each macro's read registers are the red rows along its
pin face:

.. image:: images/r20_clock_arrival.png

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - effect
   * - a clock tune after the detailed route (flow/clock_tune.tcl): the
       routed DEF extracted at the slow corner, the forms of each macro's
       two branches timed on that SPEF and chosen together, the changed
       buffers' nets routed again; a structure pass that may add a lag
       buffer, then a sizes pass on a new extraction
     - release 4.1's branches were sized on global route estimates, whose
       layer values routing did not bear out (run r19, Drift), and sizes
       alone leave gaps of 0.07 ns on the routed wires (r19, c1a)
     - routed skew 0.550 ns (4.1: 0.598 ns); routed before the tune 0.645 ns
   * - floors derived again: the clock to output at the SRAM leaf's slew
       bound of 0.07 ns, 5% of each read's uncommon clock delay, 0.005 ns for
       the tune's last routing; the stages report each read's own floor
     - review R42-3, R42-4
     - 2P 0.525, 1P 512x32 0.31, 1P 512x16 0.19 ns (4.1: 0.52, 0.33, 0.20)
   * - the final clock check fails a slow-corner skew over 0.57 ns, an SRAM
       clock slew over 0.07 ns and a read pin without read registers; an ECO
       build is held to 0.6 ns and the floors less 0.005 ns
     - review R42-1, R42-6, R42-11
     - release 4.1's layout fails the new check (0.598 ns)
   * - the ECO change report keeps the branch nets, their taps, the clock
       port's net and the tree above its leaves; keep_clock_set; make
       eco-trial
     - review R41-8, R42-2, R42-7, R42-14
     - trial e2: a spare flop joined a tree leaf near capture bank 0, the 208
       kept nets unchanged, skew 0.550 ns as before

Figures
-------

Release 4.1 from run r18_release. Release 4.2 from the whole sign-off of the
working tree, whose layout equals trial c3's byte for byte (final DEF sha256
ca2da3ceb46c683a...), and from the project's checks of that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.1
     - release 4.2
   * - setup slack, func, slow / typ / fast (ns)
     - +0.140 / +1.315 / +1.767
     - +0.116 (sign-off and the flow) / +1.324 / +1.772
   * - hold slack, func and shift, slow / typ / fast (ns), flow's timing;
       sign-off's hold figure
     - +0.297 / +0.164 / +0.055; +0.064
     - +0.268 / +0.135 / +0.050; +0.046
   * - setup slack, shift, slow / typ / fast (ns)
     - +2.071 / +4.071 / +5.229
     - +2.345 / +4.195 / +5.269
   * - worst setup path that is not an SRAM read, slow (ns)
     - +0.306 (u_corrector.stage3_delta[23])
     - +0.236 (u_scheduler.stage1_amplitude[12]); no endpoint but the 2P
       reads under +0.2 ns (make timing-classes with SLACK_LIMIT 0.2)
   * - DAC output setup against the pin, slow; hold, fast (ns)
     - +0.525; +0.771
     - +0.532; +0.767
   * - ADC input setup against the pin, slow; hold, fast (ns)
     - +1.478; +0.327
     - +1.468; +0.335
   * - clk_dsp insertion, register mean and largest, slow (ns)
     - 1.479 / 1.649
     - 1.460 / 1.626
   * - clk_dsp skew over all sinks, slow / typ / fast (ns)
     - 0.598 / 0.378 / 0.263
     - 0.550 / 0.353 / 0.240
   * - skew on the global routes; routed before the tune; tuned; routed
     - 0.560; none; none; 0.598
     - 0.578; 0.645; 0.549; 0.550
   * - worst SRAM clock slew, slow (ns)
     - 0.066 (capture bank 1)
     - 0.054 (playback table 0)
   * - stage spread, routed (check-stages)
     - 0.968 ns of 1.429
     - 0.988 ns of 1.429
   * - clock buffers: tree; SRAM and read register branches
     - 707; 60
     - 707; 63 (as 4.1, with 2 lag buffers on SRAM branches and 1 on a
       read register branch)
   * - standard-cell area without fill (sign-off), um2; wire
     - 566,439; 1.756 m
     - 568,005; 1.752 m
   * - strict antenna, worst metal ratio
     - 173.4
     - 172.6
   * - spares; worst point from a group
     - 437 in 23 groups (1.42%); 222.9 um
     - 437 in 23 groups (1.42%); 223.8 um
   * - static IR drop, worse rail
     - 0.61 mV (0.051%)
     - 0.69 mV (0.057%)
   * - power on the workload, typical, 140 MHz
     - 39.42 mW
     - 39.43 mW
   * - hold-off delay d, slow (make holdoff-delay)
     - 4.74 ns (d_clear 3.72, d_request 1.01)
     - 4.27 ns (d_clear 3.33, d_request 0.93)

Each SRAM at the slow corner. Lead and lags are the clock check's (no
derate; the earliest and latest read register after the register mean); the
slacks are the timer's, with the derates, on the final DEF and each corner's
SPEF, func mode: the worst read, the worst setup into the macro's input pins,
and at the fast corner the worst hold into them. The variation is 5% of the
read's uncommon clock delay on the tuned wires (the tune's report).

.. list-table::
   :header-rows: 1

   * - SRAM (floor)
     - 4.1: lead; lags; sum; read / into / hold fast
     - 4.2: lead; lags; sum; read / into / hold fast; variation
   * - capture bank 0, 2P (0.525; 4.1: 0.52)
     - 0.424; 0.167 to 0.171; 0.591; +0.170 / +3.600 / +0.156
     - 0.377; 0.164 to 0.167; 0.541; +0.116 / +3.857 / +0.155; 0.086
   * - capture bank 1, 2P (0.525; 0.52)
     - 0.427; 0.145 to 0.148; 0.573; +0.139 / +3.726 / +0.196
     - 0.383; 0.157 to 0.163; 0.540; +0.116 / +3.870 / +0.166; 0.086
   * - drive memory, 2P (0.525; 0.52)
     - 0.427; 0.149 to 0.156; 0.577; +0.147 / +2.033 / +0.181
     - 0.382; 0.159 to 0.163; 0.540; +0.135 / +1.712 / +0.176; 0.086
   * - target memory, 1P 512x16 (0.19; 0.20)
     - 0.345; 0.156 to 0.161; 0.501; +0.412 / +1.657 / +0.155
     - 0.316; 0.133 to 0.136; 0.448; +0.352 / +1.663 / +0.197; 0.070
   * - playback table 0, 1P 512x32 (0.31; 0.33)
     - 0.330; 0.147 to 0.154; 0.477; +0.279 / +2.080 / +0.149
     - 0.305; 0.146 to 0.153; 0.451; +0.246 / +2.172 / +0.143; 0.051
   * - playback table 1, 1P 512x32 (0.31; 0.33)
     - 0.335; 0.134 to 0.142; 0.469; +0.265 / +1.629 / +0.141
     - 0.328; 0.145 to 0.156; 0.473; +0.266 / +1.703 / +0.156; 0.054

Every write pin (B_CLK) has its read pin's lead to 0.001 ns. The read
registers, at the fast corner: hold into them +0.086 ns, out of them
+0.180 ns (4.1: +0.089, +0.199); setup out of them at the slow corner
+0.736 ns (4.1: +0.807).

Each read register group (the registers on one leaf) at the slow corner, its
lag after the tune (the sizes pass's forms on the extraction of the structure
pass's wires, which is what that pass judged) and after the final route (the
final DEF's extraction), both against the register mean (1.459 ns in both):

.. list-table::
   :header-rows: 1

   * - macro, leaf
     - registers
     - lag tuned (ns)
     - lag routed (ns)
     - drift, earliest / latest
   * - capture bank 0, read_clock_leaf_0
     - 8
     - 0.157 to 0.158
     - 0.166 to 0.167
     - +0.009 / +0.009
   * - capture bank 0, read_clock_leaf_1
     - 8
     - 0.154 to 0.155
     - 0.164 to 0.164
     - +0.010 / +0.009
   * - capture bank 0, read_clock_leaf_2
     - 8
     - 0.156 to 0.156
     - 0.165 to 0.166
     - +0.009 / +0.010
   * - capture bank 0, read_clock_leaf_3
     - 7
     - 0.155 to 0.156
     - 0.165 to 0.166
     - +0.010 / +0.010
   * - capture bank 1, read_clock_leaf_4
     - 8
     - 0.160 to 0.161
     - 0.161 to 0.162
     - +0.001 / +0.001
   * - capture bank 1, read_clock_leaf_5
     - 8
     - 0.159 to 0.160
     - 0.160 to 0.161
     - +0.001 / +0.001
   * - capture bank 1, read_clock_leaf_6
     - 8
     - 0.157 to 0.159
     - 0.159 to 0.160
     - +0.002 / +0.001
   * - capture bank 1, read_clock_leaf_7
     - 7
     - 0.155 to 0.156
     - 0.157 to 0.157
     - +0.002 / +0.001
   * - drive memory, read_clock_leaf_8
     - 8
     - 0.159 to 0.159
     - 0.159 to 0.160
     - +0.000 / +0.001
   * - drive memory, read_clock_leaf_9
     - 8
     - 0.161 to 0.162
     - 0.162 to 0.163
     - +0.001 / +0.001
   * - drive memory, read_clock_leaf_10
     - 8
     - 0.162 to 0.164
     - 0.162 to 0.164
     - +0.000 / +0.000
   * - target memory, read_clock_leaf_11
     - 8
     - 0.130 to 0.131
     - 0.135 to 0.136
     - +0.005 / +0.005
   * - target memory, read_clock_leaf_12
     - 8
     - 0.131 to 0.131
     - 0.133 to 0.133
     - +0.002 / +0.002
   * - playback table 0, read_clock_leaf_13
     - 8
     - 0.147 to 0.149
     - 0.147 to 0.149
     - +0.000 / +0.000
   * - playback table 0, read_clock_leaf_14
     - 8
     - 0.151 to 0.153
     - 0.151 to 0.153
     - +0.000 / +0.000
   * - playback table 0, read_clock_leaf_15
     - 8
     - 0.149 to 0.150
     - 0.149 to 0.150
     - +0.000 / +0.000
   * - playback table 0, read_clock_leaf_16
     - 8
     - 0.148 to 0.148
     - 0.148 to 0.148
     - +0.000 / +0.000
   * - playback table 1, read_clock_leaf_17
     - 8
     - 0.154 to 0.155
     - 0.154 to 0.155
     - +0.000 / +0.000
   * - playback table 1, read_clock_leaf_18
     - 8
     - 0.149 to 0.150
     - 0.149 to 0.150
     - +0.000 / +0.000
   * - playback table 1, read_clock_leaf_19
     - 8
     - 0.145 to 0.146
     - 0.145 to 0.146
     - +0.000 / +0.000
   * - playback table 1, read_clock_leaf_20
     - 8
     - 0.145 to 0.145
     - 0.145 to 0.145
     - +0.000 / +0.000

Capture bank 0's groups moved most (+0.009 to +0.010 ns): the sizes pass
resized its read register branch, whose nets were routed again, and its lead
moved the other way (0.381 to 0.377 ns), so its sum grew by 0.005 ns. The
sums of the other reads moved by 0.004 ns or less and the skew by 0.001 ns
(0.549 to 0.550 ns), inside the floors' 0.005 ns routing term and the 0.01 ns
between the tune's bound and the target.

Power by part from sign-off's per-instance figures (scripts/power_breakdown.py),
in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 4.1
     - release 4.2
   * - flops
     - 14.59 (3,817)
     - 14.59 (3,817)
   * - clock tree
     - 4.59 (707 buffers)
     - 4.59 (707 buffers)
   * - SRAM and read register branches
     - 1.20 (60 buffers)
     - 1.21 (63 buffers)
   * - clock gates
     - 0.02
     - 0.02
   * - SRAMs (6)
     - 15.58
     - 15.58
   * - combinational and other
     - 3.44
     - 3.44
   * - total
     - 39.42
     - 39.43

Figures worse than release 4.1's, and why:

- Setup slack, +0.116 ns (was +0.140): the 2P reads now sit 0.015 ns above
  the floor of 0.525 ns instead of 0.053 to 0.071 ns above 0.52 ns, since the
  skew pays for every picosecond above it. The goal of +0.08 ns holds.
- Sign-off's hold figure, +0.046 ns (was +0.064): a clk_cfg input
  (cfg_wdata[24] into u_register_port.held_wdata[24]) in shift mode at the
  fast corner, outside the clock branches; the tree and hold repair of this
  layout ran again with the new floors and placed that path's padding
  differently.
- Stage spread 0.988 ns (was 0.968) and IR drop 0.69 mV (was 0.61 mV), from
  the same new run of the tree and repair stages; both far inside their
  limits.
- The paths into the drive memory's inputs have +1.712 ns (was +2.033 ns),
  and the other SRAM input paths gain; every one keeps more than 1.6 ns.

What sign-off did not check
---------------------------

The notes of the whole sign-off run, check by check, are those of release
4.0 (runs/r16_release.rst), with these figures of release 4.2: size counts
30,703 cells; drc passed its 3 items in 1,343 s, the macros as black boxes,
density not checked; ir is static with the 105 and 110 feed points of
signoff/drongo_awg.power.toml.

Not judged by sign-off: the reads against their floors, the SRAM clock slew,
the leads against their ranges and the skew against its target and limit
(the project's clock check judges them on the routed layout; the clock tune
and the global route stage on their own wires), the read registers' distance
to their pins (make check-floorplan), the stage balance, the hold-off delay d
against the interface note's 5.6 ns, and the MTBF and ATPG, as before. A
read's own floor from its uncommon delay is held by the tune on the wires
before its last routing, and the final clock check holds the kind's floor.
The ECO rule was shown on trial c3's layout (r19, e2), which equals this
one; no ECO is part of this release.

Working-tree run
----------------

Before the release commit, the working tree (commits 6b69ec3 to 38e17e5
with these records uncommitted) built the layout into build/drongo_awg, whose
final DEF equals trial c3's (sha256 ca2da3ceb46c683a...), and ran make
signoff: the whole sign-off beside make final-checks, then check-stages,
check-reset, clock-map, timing-classes, holdoff-delay, read-views and
read-views-test (33.4 min, with make ci of a fresh clone of 38e17e5 beside it
for its first 8.4 min)::

    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
                             (goals 8 of 8, record 19 of 19, drc 3 of 3 in 1,343 s)
    figures: power_mw=39.427 setup_slack_ns=0.11627 hold_slack_ns=0.046498 die_area_um2=1.8831e+06
    clock insertion and skew: PASS (slow skew 0.550 ns, target 0.57 ns)
    PASS strict antenna target: worst metal ratio 172.6, target at most 180
    verdict: EQUIVALENT (exit 0, proven), 1417 compare points
    PASS stage balance: spread 0.988 ns (limit 1.429 ns)
    RESET STATE PASS
    FIGURE holdoff_d_ns 4.271
    PASS views 15 of 15, lef, lef_pins, sdc (30 items), liberty, gds

`signoff run --record` on the same tree, into a folder of its own, wrote
runs/signoff.csv, which the release commit holds.

Release run
-----------

Release 4.2 is commit d6737b9. A fresh clone of it, with an empty build folder
and an empty HOME, ran `make signoff` in 33.4 minutes (8 threads a stage,
make ci of the same commit running beside it for its first 7.0 minutes): the
tool check, synthesis, layout with the clock tune, hand-off views, the whole
sign-off beside the final checks, the stage balance and reset state, the
clock picture, the timing classes, the hold-off delay and the readings of the
views. The final DEF is the working tree's byte for byte (sha256
ca2da3ceb46c683a...), so the figures above stand::

    PASS tools: 18 commands, and the Python modules in python3, /opt/eda/bin/python3 and KLayout
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
                             (bench 16 of 16, gatesim 24 of 24, goals 8 of 8,
                             record 19 of 19, drc 3 of 3 in 1,314 s)
    figures: die_area_um2=1.8831e+06 setup_slack_ns=0.11627 hold_slack_ns=0.046498 power_mw=39.427
    clock insertion and skew: PASS (slow skew 0.550 ns against the routed target of 0.57 ns; limit 0.6 ns)
    PASS strict antenna target: worst metal ratio 172.6, target at most 180
    verdict: EQUIVALENT (exit 0, proven), 1417 compare points
    PASS stage balance: spread 0.988 ns (limit 1.429 ns)
    RESET STATE PASS (RTL and final netlist)
    FIGURE holdoff_d_ns 4.271
    PASS views 15 of 15, lef, lef_pins, sdc (30 items), liberty, gds

The scan shift, clone, spare and TopMetal2 checks passed as well. The goals
are the three of signoff/drongo_awg.toml (setup slack at least +0.08 ns, die
area at most 1,885,000 um2, power at most 40.5 mW) and the five locked ones.
The LEF, the netlist, the Liberty views and the SDC views have the working
tree's checksums; the GDS and the SPEF differ from the working tree's only in
their date stamps (the SPEF compared line by line, the GDS in the date fields
of its structure records).

`signoff run --release` on the same tree, into a folder of its own, after make
signoff had ended::

    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults        (8.8 min)

Its bars allow nothing open. make ci on a fresh clone of d6737b9 passed in
7.0 minutes (420 s).

The LEF pin comparison with release 3.1 (make read-views,
build/drongo_awg/views_read/lef_pins.txt) is release 4.1's::

    PASS pins           168 in the reference: 0 missing, 0 extra, 0 changed
    PASS pin edges      166 signal pins: 0 on another edge, 0 undecided in the reference, 0 in the view
    PASS pin order      166 signal pins on their edge: 0 places differ, 0 ties
    PASS pin shapes     166 signal pins: 0 with another layer or size, 144 moved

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
     - 44,596,664
     - febfb230bb0dc9a133184dec878f8535ab4d60bb07a30eefe3f35627ee2e1ef6
   * - drongo_awg.lef
     - 86,019
     - 694fb89f225a53635eb7d0e4d80a32fed38cddbbf9858badab5b66d2a6e96e93
   * - drongo_awg.v
     - 4,643,972
     - 7c65e889dd26b6355eb4e522c239f861f5b07b8fbc4d00588af8f7c276d32f8c
   * - drongo_awg_slow.lib
     - 554,655
     - 32bb769d82ca14c870b2f99081745cced48c31e6d17361ecb7044423dccfb087
   * - drongo_awg_typ.lib
     - 554,193
     - ce3478c72f7875193d278c361738fd01ac2f790d6d2fd9ec62269bf61e79fbbf
   * - drongo_awg_fast.lib
     - 545,660
     - e340f39321798c60a2f1d961519395697fc234d8d371df079ca5c2aceea12792
   * - drongo_awg_slow.spef
     - 37,145,156
     - 60898646129e8ff56b594e485ba798fb1e0a6ed30a41889dfc212b9664741b2d
   * - drongo_awg_typ.spef
     - 37,145,155
     - 1cec18e920e205d9482c8de9ac74525b1fbcacd4588d2f5508efe5ad83029402
   * - drongo_awg_fast.spef
     - 37,145,156
     - d2bbfbc49883e8570e715f7166f6332bd8c88cab041ce84a2dc811e75d77e079
   * - drongo_awg_func_slow.sdc
     - 92,524
     - e3a5c90737dc476e02a8a0dc5505a891639a6cecba3f52d486145c933d01b053
   * - drongo_awg_func_typ.sdc
     - 92,046
     - 254557556ab8e690d25b491aa4c27a574721191d2667bcf7f041a0f382a5c514
   * - drongo_awg_func_fast.sdc
     - 92,404
     - ff9a202d8b5b18c93353d435ec3728c884237176fe8615ebecda32b43c73562e
   * - drongo_awg_shift_slow.sdc
     - 97,524
     - a86ceaaa2ac00978bce5def1e98ea79d9bee271951e41d65545aaefcf5816ff8
   * - drongo_awg_shift_typ.sdc
     - 97,046
     - cedd88787b8ba78f9e39549942f5b9782c64962c90cacfb6920033c8ff660b54
   * - drongo_awg_shift_fast.sdc
     - 97,404
     - aca3da7da6211f8ef82f8a2e9d8fa4867a04cba19fbfa1947f59e13c1e23e96f
