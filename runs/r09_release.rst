r09: spare cells, antenna margin and release 2.0
================================================

Release 1.2 changed two SRAM enables by an ECO that added 9 cells and took out
fill on release 1.1's routed database, with the change kept as patches beside
a release 1.1 RTL. Release 2.0 is the next base layout: release 1.2's function
in rtl/ and tb/, 30 groups of spare cells for metal-only ECOs (specification,
section Spare cells) and a margin on the strict antenna run (section
Antennas). The outline, pins, pin order, clock structure and the nine clock
gates are those of release 1.0 and 1.1.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - effect
   * - rtl/ and tb/ are the patched copies that make wrote at f513bff
     - the locked bench is now release 1.2's
     - lock 3 of 3; byte compare of every RTL and bench file against a fresh
       patch run of f513bff; 30,317 synthesized cells at TAPS = 13
   * - 30 spare groups of 19 cells and six hold cells each, made after global
       placement (flow/spares.tcl)
     - a fix after the base layers are made should cost metal masks only
     - 570 spares (1.88% of the function's cells) and 180 hold cells, 10,995
       um2; every row point within 233.1 um of a group's centre
   * - the 60 tied spare clock pins taken by name in the flow's constraint
       check
     - check_setup lists them as unclocked register pins
     - sign-off's constrained and clocks checks pass with no entry
   * - antenna repair again on the detailed routes, at a 12% margin, then a
       second detailed route (flow/route.tcl)
     - the detailed router's bridges end just under the limit, and the repair
       on global routes counts only what bridges cannot cure
     - 30 bridges on 29 nets, no diode added
   * - the tree builder's leaf slew aim at 0.12 ns (tools/tools.mk)
     - at its default 83.6 ps aim the tree took 568 leaves for 3,690 sinks,
       most with 5 to 7, and 0.5 mW more than 1.1's tree
     - 751 clk_dsp buffers; clock tree 4.63 mW
   * - setup repair margin 0.85 ns, hold margin 0.10 ns
     - the first layout's worst setup path (0.699 ns, a register bank read
       mux with an a22oi_1 driving 130 fF) lay under 1.2's 0.794 ns outside
       the reach of a 0.05 ns repair margin, and the detailed route took 66
       ps of hold from the scan_out[7] port path
     - setup +1.132 ns, hold +0.067 ns in sign-off
   * - make signoff runs one configuration; the ECO's configuration,
       patches and stage, and the proof against release 1.0's RTL, left main
     - rtl/ carries the change; 1.0 to 1.2 rebuild from their commits
     - the ECO's queries, change list, map and patch step stay for the next
       ECO

What was tried
--------------

Every trial was laid out by make into a folder of its own (build/dev20 and
copies of the tree under /var/cache), and each was judged with sign-off's
--only power, clocks and slack in a folder of its own. Power is sign-off's on
the workload at the typical corner.

.. list-table::
   :header-rows: 1

   * - trial
     - what it was
     - result
   * - dev20, first layout with spares
     - hold and setup margins of 1.2, the tree builder's default slew aim
     - setup +0.70 ns, hold +0.058 ns, 35.36 mW: over the 35.2 mW goal, the
       clock tree 5.58 mW against 1.2's 5.08
   * - the same without spares
     - flow/spares.tcl left out
     - 628 clock buffers (709 with spares, 582 in 1.1), 35.61 mW: the tree's
       clustering moves with any change of placement, and the spares are not
       its cause
   * - cluster diameter 80 and 120 um
     - -sink_clustering_max_diameter
     - 882 and 728 buffers, 36.25 mW at 120 um: no lever on the leaf count
   * - leaf slew aim 0.10 and 0.12 ns
     - -max_slew
     - 35.06 and 34.34 mW, clock tree 5.30 and 4.63 mW, skew over registers
       0.105 and 0.134 ns; 0.12 ns kept
   * - margins of 1.2 with the 0.12 ns aim
     - first layout with the antenna repair on detailed routes
     - flow setup +0.896 ns, flow hold -0.012 ns at the fast corner on
       scan_out[7] (sign-off +0.002 ns on the same path)
   * - hold margin 0.10 ns
     - hold repair with room for what the detailed route takes
     - hold +0.064 ns; setup fell to +0.688 ns on the register bank path
   * - setup margin 0.85 ns
     - repair reaches every path under 1.2's worst slack
     - setup +1.132 ns, hold +0.053 ns (flow), 34.37 mW: kept
   * - without the antenna repair on detailed routes
     - the release flow with that step left out
     - see section Antennas

The margins of 1.2 would have left two figures below release 1.2's. The
tree's leaf count moved by up to 300 buffers with the placement alone, which
is why its slew aim is set rather than left to the tool.

Figures
-------

Release 1.2 from a sign-off run of its ECO layout (rebuilt from f513bff) with
the sign-off command of this run, --only slack and clocks in a folder of its
own, so that both columns come from the same timer. Release 2.0 from the
whole sign-off of the working tree, whose layout the release run rebuilt byte
for byte (section Release run).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - setup slack, func, slow / typ / fast (ns)
     - +0.794 / +2.460 / +2.935
     - +1.132 / +2.356 / +2.877
   * - hold slack, func, slow / typ / fast (ns)
     - +0.246 / +0.148 / +0.062
     - +0.259 / +0.146 / +0.067
   * - setup slack, shift, slow / typ / fast (ns)
     - +2.839 / +4.987 / +6.199
     - +2.795 / +4.933 / +6.170
   * - clk_dsp insertion, register mean and largest, slow (clock check)
     - 1.519 / 1.589 ns
     - 1.662 / 1.731 ns
   * - clk_dsp skew over all sinks, slow; SRAM lead (clock check)
     - 0.464 ns; 0.204 to 0.393 ns
     - 0.467 ns; 0.239 to 0.398 ns
   * - clk_dsp buffers (tree log); leaf buffers of both trees by size,
       buf_2 / buf_4 / buf_8 / buf_16 (final DEF)
     - 582; 7 / 296 / 184 / 10 (release 1.1's tree)
     - 751; 432 / 188 / 10 / 4
   * - stage spread, routed (check-stages)
     - 0.789 ns
     - 0.526 ns
   * - static IR drop, worse rail
     - 0.51 mV (0.04%)
     - 0.58 mV (0.05%)
   * - strict antenna, worst metal ratio
     - 198.5 of 200 (Metal3)
     - 174.7 of 200 (Metal4)
   * - antenna diodes; bridges from the repair on detailed routes
     - 108; none
     - 108, all beside input pins; 30 on 29 nets
   * - function cells (synthesis, TAPS = 13); spare and hold cells
     - 30,317 (release 1.2's patched RTL); none
     - 30,317; 570 and 180
   * - standard-cell area without fill (sign-off)
     - 559,131 um2
     - 566,964 um2, 10,995 of it spares
   * - wire length (sign-off)
     - 1.878 m
     - 1.974 m
   * - power on the workload, typical
     - 34.76 mW
     - 34.37 mW

Four figures are below release 1.2's. The typical and fast corners' setup
slack (-0.104 and -0.058 ns) and the shift mode's (-0.044 ns at the slow
corner) are set by the reset release: the synchronized rst_dsp_n, or the
rst_dsp_n pin in shift, to the farthest registers' RESET_B, a recovery check
that in release 1.2 ended at u_playback.stage3_rows and now ends in
u_capture. The repair's margin acts at the slow corner, and these paths keep
2.3 ns or more. The typical corner's hold slack is 1.4 ps lower, on a different
path. The insertion delay rose by 0.14 ns with the slower leaves of the 0.12
ns slew aim, and the skew by 3 ps; both stay within 2.7 and 0.6 ns.

Power by part from sign-off's per-instance figures (scripts/power_breakdown.py,
which counts the 60 spare flops with the flops and the 30 spare clock gates
with the clock gates), in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2
     - release 2.0
   * - flops
     - 12.58 (3,766)
     - 12.55 (3,826)
   * - clock tree
     - 5.08 (602 buffers)
     - 4.63 (771 buffers)
   * - clock gates
     - 0.02 (9)
     - 0.02 (39)
   * - SRAMs (6)
     - 14.12
     - 14.12
   * - combinational and other
     - 2.97
     - 3.05
   * - total
     - 34.76
     - 34.37

.. list-table::
   :header-rows: 1

   * - SRAM
     - release 1.2
     - release 2.0
   * - u_playback.u_playback_table0
     - 2.084
     - 2.084
   * - u_playback.u_playback_table1
     - 2.008
     - 2.008
   * - u_corrector.u_drive_memory
     - 3.932
     - 3.932
   * - u_capture.u_capture_bank0
     - 2.498
     - 2.499
   * - u_capture.u_capture_bank1
     - 2.220
     - 2.221
   * - u_corrector.u_target_memory
     - 1.376
     - 1.375

The 750 spare and hold cells draw 0.13 uW, all of it leakage. The clock tree
is 0.45 mW below release 1.2's: at the 0.12 ns aim most leaves are driven by
buf_2 (432 of 634 leaf buffers, against 7 of 497 in release 1.1's tree),
which have less input capacitance and internal power than the buf_4 and buf_8
that an 84 ps aim needs, though the leaves hold 5 to 7 sinks rather than 8.

Antennas
--------

The repair on the detailed routes found 29 nets above the 12% margin and
bridged them with 30 jumpers; the second detailed route left no violation,
and the router's check found none. No diode was added: the 108 diodes are
those beside the input pins, as in release 1.2. The step runs after global
routing, so congestion there is unchanged; the second detailed route took a
few seconds. The same flow with the step left out gave the same final timing
to the picosecond (flow report, every mode and corner) and a strict worst
ratio of 199.6 (Metal4), which fails the target::

    FIGURE strict_antenna_worst_metal_ratio 174.7 (limit 200) Ant.b_Metal4 at (285.29,667.355;285.29,668.475;285.42,668.475;285.42,667.355)
    PASS strict antenna: 0 markers over the limits
    PASS strict antenna target: worst metal ratio 174.7, target at most 180

Spare cells
-----------

The spare check on the final DEF (final_checks/spares.rst) finds all 30 groups
whole, 570 spares (1.88% of 30,317) and 180 hold cells, every input on a hold
net of its group, no output connected, no spare in the chain list, group
spreads of 23 to 31 um, and the worst point of the rows at (745.9, 1190.7) um,
233.1 um from group 14 (limit 250). Sign-off's structure, equiv, rtl, lvs,
constrained and clocks checks pass with no entry for them.

.. image:: images/r09_spares.png

The layout, with the spare groups among the cells:

.. image:: images/r09_release.png

Release run
-----------

Release 2.0 is commit 250c6f3. A fresh clone of it, with an empty build
folder and an empty HOME, ran `make signoff` in 25 minutes (8 threads a
stage, make ci running beside it for its first six minutes): the tool check,
synthesis, layout, the hand-off views, the whole sign-off, the final checks,
the stage balance and reset state, and the readings of the views. The final
DEF is byte-identical to the working tree's (sha256 237d1dd2a0d40772...), so
the figures above stand::

    PASS tools: 18 commands, and the Python modules in python3, /opt/eda/bin/python3 and KLayout
    PASS  drc          3 of 3 items passed, 1218 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
    clock insertion and skew: PASS
    TopMetal2 spacing: PASS
    scan shift: PASS
    clone list: PASS (no register cloned)
    PASS strict antenna target: worst metal ratio 174.7, target at most 180
    compare points proven: 1417 of 1417
    spare check: PASS
    PASS stage balance: spread 0.526 ns (limit 1.667 ns)
    RESET STATE PASS (RTL and final netlist)
    PASS views 15 of 15, lef, lef_pins, sdc (30 items), liberty, gds

`signoff run signoff/drongo_awg.toml --release` on the same tree, into a
folder of its own, after make signoff had ended::

    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults        (6.9 min)

Its bars allow nothing open.

make ci on a fresh clone of the same commit passed in 5.2 minutes (311 s).
runs/signoff.csv was renewed with --record on the working tree, whose layout
is the same, before that commit.

Hand-off views
--------------

Written by `make handoff` into build/drongo_awg/handoff/ of the clean tree and
read by `make read-views`. The constraints are now one file per mode and
corner.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256
     - rebuilt
   * - drongo_awg.gds
     - 46,560,070
     - f30fe81bb0279aaab7e8bbffb7a95ffa5769cb85e6e2df3b6a1f727a1152e21b
     - same layout (KLayout's compare), other dates in BGNLIB and BGNSTR
   * - drongo_awg.lef
     - 86,842
     - 630966a3b297fb2335cb0b200c6b5e1d819dbf971ab5428549ed6b50d27a2328
     - same bytes
   * - drongo_awg.v
     - 4,652,769
     - a99e24524a5dc6e2c9cbcae36530b812d89c8d2584df9d9d1a2f4f4d526d5ea3
     - same bytes
   * - drongo_awg_func_slow.sdc
     - 92,080
     - 055f5cb51cc425dbb982e033e5a23bf1de18ac422ebd975701d066c24ab578ea
     - same bytes
   * - drongo_awg_func_typ.sdc
     - 91,884
     - 3af623b8ad3d6789a6c49832f02a140c0b95bce20b9c858d455260d4f70cf44b
     - same bytes
   * - drongo_awg_func_fast.sdc
     - 90,826
     - 451f2eb0c29d1f59ba9a12a76ead9d14ef2fd717776943c8b3b57a442d2a0585
     - same bytes
   * - drongo_awg_shift_slow.sdc
     - 97,080
     - 8d60e6e4ab80d1169bebb8e1ecee622012134b7fcd3e239db2d6f9f864a3d502
     - same bytes
   * - drongo_awg_shift_typ.sdc
     - 96,884
     - e43286bf7362283a5575fe5d2b8206c4502faecae849149cf6821f2777fef843
     - same bytes
   * - drongo_awg_shift_fast.sdc
     - 95,826
     - fa071bf8bf92789db4ec3d98a035dcc058daa2b29da755b4f68f097154454c3c
     - same bytes
   * - drongo_awg_slow.lib
     - 547,279
     - dff9cc2c037cc59492845bf488761bce424d4fc459ad098ed66325fb21a410ee
     - same bytes
   * - drongo_awg_typ.lib
     - 548,647
     - fa0eb9a35d61a08bfcf8f56274df06eea7448e77e2d4f9b2fc24dc9d2bbf517c
     - same bytes
   * - drongo_awg_fast.lib
     - 546,851
     - 5aa7543ab65cb0e4cb9916389fd174c97711ba5f2bde3f37e169eb6f5f351dc5
     - same bytes
   * - drongo_awg_slow.spef
     - 37,834,965
     - 09c10ce4f26194df658e349eddec4f678d0480ab1ef2063b17febb9cb33b8fa1
     - other \*DATE line only
   * - drongo_awg_typ.spef
     - 37,834,964
     - afabfaed202647a99d44f990e0a365cce633d0331cdd9df9a8427aca3aaf1fca
     - other \*DATE line only
   * - drongo_awg_fast.spef
     - 37,834,965
     - c45708b83e21ace36c514265f00c5a833beab76f7a362cc9e0435b2cdb047c2a
     - other \*DATE line only

"Rebuilt" compares with the views of the working tree's build of the same
layout, an hour earlier. The LEF's pins and outline equal release 1.0's
(check-lef-pins). What was read of each view is as in runs/r06_release.rst,
section Hand-off views, with the pin comparison, the constraints read in
OpenSTA at each corner, and the spare flop clock pins taken by name.

What sign-off did not check
---------------------------

The notes of the whole sign-off run, check by check:

- equiv and rtl: compared only with scan_en = 0 and test_mode = 0, and
  scan_out[7:0] not compared. The rtl check is not a full proof: 392 of
  12,635 compare points (u_corrector.stage3_delta and those behind it) rest on
  20,000 random cycles. The project's own proof of the final netlist against
  the RTL (final-checks) proves all 1,417 of its compare points, with the same
  scan constants.
- crossings: shift mode was not searched; an input that the SDC times against
  a clock is taken as synchronous unless a crossing entry names it; structure
  only.
- constrained: the resets are timed by set_max_delay alone, with no port
  budget. The 60 spare flops have no clock; the check passed with no entry.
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
- size: 30,317 of the 64,000 cells that the limits allow; the spares are not
  in the synthesized netlist that this counts.
- levels and faults had nothing to judge.

Not judged by sign-off and not by the project either: the spares in use
(no ECO has taken one; the review's trials on a development layout stand in,
design review section Spare cells and antenna margin), the spare flops in
scan capture, and an ATPG of the block.
