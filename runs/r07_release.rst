r07: clock gating and release 1.1
=================================

Release 1.0 had no clock gate, and sign-off's power check of its layout (run
r06_release) put 19.9 of its 50.1 mW in the flops' clock pins and 11.0 mW in
the clock tree. Release 1.1 gates the clock of the nine register groups that
hold their value (specification, section Clock gating), with the function,
outline, macro places and pins of release 1.0, and a goal of at most 42.6 mW
on the workload at the typical corner.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - effect
   * - nine instances of clock_gate (rtl/clock_gate.sv, the kit's
       sg13g2_slgcp_1 with scan_en on its test enable), one for each register
       group; the five groups with one load condition load at every edge that
       passes the gate
     - the register bank's shadows, the scheduler's active settings and
       positions, and the filter's taps and wrap-around store hold their value
       in almost every cycle
     - 1,472 of the 3,766 flops gated; 30,175 synthesized cells at TAPS = 13
       (31,478 in release 1.0)
   * - each gate moved to the centre of its registers after the first global
       placement (flow/clock_gates.tcl)
     - the placer had left them 47 to 621 um from that centre
     - each subtree starts among its registers
   * - every signal pin placed from a plan read off release 1.0's final DEF
       (flow/pin_plan.tsv)
     - the pin placer follows the netlist, and the gated netlist moved 157 of
       the 168 pins
     - LEF pins and outline equal to 1.0's (check-lef-pins)
   * - the outline's row count set to release 1.0's 309
     - with 1,268 fewer cells the area alone gives 308 rows
     - die 1941.41 x 1213.38 um as in 1.0
   * - the final netlist proven equal to the RTL in make signoff
     - sign-off's rtl check leaves 392 compare points on random cycles
     - 1,417 of 1,417 points proven in 13 s
   * - make checks every tool and Python module before the first stage
     - a machine set up from the README lacked pytest and failed after 54
       minutes
     - a missing one stops the run at its start with its name

What was tried
--------------

All trial layouts were built by make layout into their own folders, and their
sign-off runs used --only with a folder of their own.

.. list-table::
   :header-rows: 1

   * - trial
     - what it was
     - result
     - decision
   * - cg
     - gated RTL, the stock pin placement, gates where the placer put them
     - setup +1.072 ns, hold +0.038 ns, skew 0.427 ns over all sinks
     - rejected: 157 of 168 pins had moved from release 1.0's places
   * - cg2
     - gates moved to their registers' centre
     - setup +0.942 ns, skew 0.460 ns, 36.76 mW (first power figure)
     - kept; pins still moved
   * - cg3
     - pins from release 1.0's plan
     - setup +0.887 ns, hold +0.026 ns (fast), skew 0.476 ns, 36.89 mW; all
       pins and the outline equal to 1.0's
     - the design review then found the redundant load conditions (CG-02)
   * - cg4, then the release layout
     - the five redundant conditions removed, the row count set
     - setup +0.794 ns, hold +0.062 ns (fast), skew 0.464 ns, 36.69 mW
     - released

Without the set row count, the smaller netlist would have given 308 rows
(floorplan log); cg4 was the first layout with it.

Figures
-------

Release 1.0 from run r06_release, release 1.1 from the whole sign-off of the
working tree, whose layout the release run at commit b94450b rebuilt byte for
byte (section Release run).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - synthesized cells (sign-off size; without buffers and ties)
     - 32,466 (31,478)
     - 31,236 (30,175)
   * - cell area, utilization
     - 576,123 um2, 55.5%
     - 559,004 um2, 54.8%
   * - setup slack, func, slow / typ / fast
     - +1.075 / +2.613 / +3.025 ns
     - +0.794 / +2.461 / +2.935 ns
   * - hold slack, func, slow / typ / fast
     - +0.179 / +0.092 / +0.038 ns
     - +0.246 / +0.148 / +0.062 ns
   * - setup slack, shift, slow / typ / fast
     - +2.982 / +5.093 / +6.310 ns
     - +2.840 / +4.988 / +6.200 ns
   * - clock gate checks (GATE pin), worst setup slow and hold fast
     - none
     - +3.740 / +0.471 ns
   * - clk_dsp insertion, register mean and largest, slow
     - 1.267 / 1.309 ns
     - 1.519 / 1.589 ns
   * - clk_dsp skew over the registers and over all sinks, slow
     - 0.075 / 0.380 ns
     - 0.153 / 0.464 ns
   * - SRAM clock pins ahead of the register mean, slow
     - 0.299 to 0.338 ns
     - 0.204 to 0.393 ns
   * - clock tree buffers (clk_dsp and clk_cfg)
     - 712
     - 602
   * - stage balance, routed
     - 0.544 ns
     - 0.789 ns
   * - static IR drop, worst rail
     - 0.57 mV (0.05%)
     - 0.51 mV (0.04%)
   * - strict antenna, worst metal ratio
     - 199.5 of 200
     - 198.5 of 200 (Ant.b Metal3)
   * - power on the workload, typical
     - 50.1 mW
     - 36.7 mW

Power by part and by unit, from sign-off's per-instance figures
(scripts/power_breakdown.py), in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0
     - release 1.1
   * - flops (3,766)
     - 19.93
     - 12.55
   * - clock tree
     - 11.04
     - 5.08
   * - clock gates (9)
     - 0
     - 0.02
   * - SRAMs (6)
     - 16.32
     - 16.32
   * - combinational and other
     - 2.86
     - 2.73
   * - total
     - 50.14
     - 36.69

.. list-table::
   :header-rows: 1

   * - unit, flops
     - release 1.0
     - release 1.1
   * - u_register_bank, 720
     - 3.653
     - 0.145
   * - u_scheduler, 453
     - 2.366
     - 0.332
   * - u_corrector, 1,205
     - 6.432
     - 4.615
   * - u_capture, 691
     - 3.889
     - 3.882
   * - u_playback, 544
     - 3.057
     - 3.046
   * - u_phase, u_register_port and the reset synchronizers, 153
     - 0.534
     - 0.528

The plan expected about 39.7 mW (specification, section Clock gating). The
flops came out as expected; the tree saved 6.0 mW against the 3.2 mW
estimated, because below each gate the whole subtree stops, and the tree has
110 buffers fewer.

The gates, placed by flow/clock_gates.tcl (place/clock_gates.tsv):

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - placed at (um)
     - moved (um)
   * - u_register_bank.u_transfer_gate
     - 45
     - (149.6, 849.0)
     - 620.6
   * - u_register_bank.u_read_gate
     - 32
     - (878.1, 814.9)
     - 51.4
   * - u_register_bank.u_setting_gate
     - 31
     - (946.2, 584.7)
     - 49.9
   * - u_register_bank.u_pulse_gate
     - 404
     - (1097.7, 700.4)
     - 212.3
   * - u_register_bank.u_tap_gate
     - 182
     - (609.8, 561.7)
     - 240.4
   * - u_scheduler.u_apply_gate
     - 276
     - (1148.3, 685.0)
     - 46.8
   * - u_scheduler.u_marker_gate
     - 128
     - (1267.1, 745.0)
     - 145.7
   * - u_corrector.u_filter.u_tap_gate
     - 182
     - (559.5, 549.6)
     - 335.5
   * - u_corrector.u_filter.u_wrap_gate
     - 192
     - (693.2, 318.2)
     - 237.3

Both tap groups lie in two clusters, west and centre, and their gates sit
between them, so each subtree spans both (picture below). The tree still met
the skew bound; a gate for each cluster would need an RTL change and was not
tried.

Gate checks. Sign-off's slack check times the setup and hold arcs of each
gate's GATE pin with all other endpoints. In its timing tables of the release
layout (timing/MODE/CORNER/sta.tsv) the worst GATE setup slack is 3.740 ns at
the slow corner (read gate) and the worst GATE hold slack 0.471 ns at the fast
corner (wrap gate), in func mode; shift mode gives the same hold and far more
setup at its 50 ns period. In the cg3 trial, with the redundant conditions,
the worst setup slack had been 3.06 ns (filter tap gate).

Whole sign-off of the working tree
----------------------------------

The first whole run on the release layout failed only record, as it had to,
since the recorded figures were release 1.0's::

    FAIL  record       14 of 19 items passed, 0 s
            fail cell_area_um2: 5.59e+05, recorded as 5.7612e+05 (within 1.15e+04)
            fail power_mw: 36.691, recorded as 50.142 (within 1)
            fail setup_slack_ns: 0.79431, recorded as 1.0752 (within 0.167)
            fail synth_cells: 31236, recorded as 32466 (within 649)
            fail wire_length_um: 1.875e+06, recorded as 2.0106e+06 (within 4.02e+04)
    SIGNOFF FAIL drongo_awg (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Every other check passed, the power goal among them (goals: 6 of 6). The same
tree renewed runs/signoff.csv with --record on bench, size, placement,
routing, power, slack, exceptions and goals, and on constrained, sdc,
exceptions and clocks (timed endpoints 22,384, against 22,366 in 1.0). The
final checks, stage balance, reset state and view readings of that layout::

    clock insertion and skew: PASS
    TopMetal2 spacing: PASS
    scan shift: PASS
    PASS strict antenna: 0 markers over the limits
    PASS equivalence: Verdict: EQUIVALENT (exit 0), 1417 of 1417 compare points proven
    PASS equivalence (against release 1.0's RTL): EQUIVALENT (exit 0), 1390 of 1390 proven
    PASS stage balance: spread 0.789 ns (limit 1.667 ns)
    RESET STATE PASS (RTL and final netlist)
    PASS lef_pins       3 items pass
    PASS lef, sdc, liberty, gds

Release run
-----------

Release 1.1 is commit b94450b. A fresh clone of it, with an empty build
folder and an empty HOME, ran `make signoff` in 34 minutes (8 threads a
stage): the tool check, synthesis, layout, hand-off views, the whole
sign-off, the final checks, the stage balance and reset state of the final
layout, and the readings of the views. The final DEF is byte-identical to that
of the working tree's run (sha256 f1cde231ef0bab14...), so the figures above
stand::

    PASS tools: 17 commands, and the Python modules in python3, /opt/eda/bin/python3 and KLayout
    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
    clock insertion and skew: PASS
    TopMetal2 spacing: PASS
    scan shift: PASS
    No register was cloned.
    PASS strict antenna: 0 markers over the limits
    compare points proven: 1417 of 1417
    PASS equivalence: Verdict: EQUIVALENT (exit 0)
    compare points proven: 1390 of 1390 (against release 1.0's RTL)
    PASS equivalence: Verdict: EQUIVALENT (exit 0)
    PASS stage balance: spread 0.789 ns (limit 1.667 ns)
    RESET STATE PASS (RTL and final netlist)
    PASS views          11 of 11 present
    PASS lef            7 items pass
    PASS lef_pins       3 items pass
    PASS sdc            30 items pass
    PASS liberty        9 items pass
    PASS gds            6 items pass

`signoff run signoff/drongo_awg.toml --release` on the same tree:

::

    PASS  lvs          12 of 12 items passed, 406 s
    PASS  drc          3 of 3 items passed, 408 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults

It took 7 minutes; its bars allow nothing open.

Hand-off views
--------------

Written by `make handoff` into build/drongo_awg/handoff/ of the clean tree and
read by `make read-views`:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256
     - rebuilt
   * - drongo_awg.gds
     - 46,090,374
     - a5b3d3ff173be4a24a2b3f1d52a3698cc8a5809aa92b6431efcb5b47ba130224
     - same records, other dates in BGNLIB and BGNSTR
   * - drongo_awg.lef
     - 86,844
     - 5b3fe01793eab363e84a7634fa8ac1e0c5c6c18dd6b57907ea002eea25357570
     - same bytes
   * - drongo_awg.v
     - 4,557,542
     - 9a2e9f640198febdf591d244abc16445259e364f30ced8dfcd0ef4d029f101e1
     - same bytes
   * - drongo_awg_func.sdc
     - 93,558
     - 1ae3a5ac42015d827050bfce3c59510ba5f6e043b064e629136fdd1f481aed5b
     - same bytes
   * - drongo_awg_shift.sdc
     - 98,558
     - 3c96c20f986813d5318d9acc0b76c2ac6c00ab3eec63d533691b2dc106b9b8aa
     - same bytes
   * - drongo_awg_slow.lib
     - 552,543
     - 63b9b2a79fb1549da3f87accd4591b868cd0df64f99c8f7e9a8a5ccffbe6b28f
     - same bytes
   * - drongo_awg_typ.lib
     - 553,181
     - c5c66e75ff640bc071bc3663cc4b3f57b03a45cdcb434d68b3dc8bc41449bc27
     - same bytes
   * - drongo_awg_fast.lib
     - 544,929
     - fad6841065b46495801c330cdc017dee398c8626cb158ede47df6247464a29b3
     - same bytes
   * - drongo_awg_slow.spef
     - 36,975,930
     - 570f13347a98bbacb7aedd7a72540ebd752d413d051a550d800056054fa66ba1
     - other \*DATE line only
   * - drongo_awg_typ.spef
     - 36,975,929
     - d43866b80f464756e08fa7274b6c25ee69d036365e05ce71ad6b76c78883b488
     - other \*DATE line only
   * - drongo_awg_fast.spef
     - 36,975,930
     - fbbf78a305e1dfab18679dd2997af23e62c6970b80be23152a329978765a12c0
     - other \*DATE line only

"Rebuilt" compares with the views of the working tree's build of the same
layout, an hour earlier. The LEF's pins and outline equal release 1.0's
(check-lef-pins); its antenna figures and obstructions follow the new
layout. What was read of each view is as in runs/r06_release.rst, section
Hand-off views, with the pin comparison added.

What sign-off did not check
---------------------------

The notes of the whole run, check by check:

- equiv and rtl: compared only with scan_en = 0 and test_mode = 0, and
  scan_out[7:0] not compared. The rtl check is not a full proof: 392 of
  12,635 compare points (u_corrector.stage3_delta and those behind it) rest on
  20,000 random cycles. The project's own proof of the final netlist against
  the RTL (final-checks) proves all 1,417 of its compare points, with the same
  scan constants.
- crossings: shift mode was not searched; an input that the SDC times against
  a clock is taken as synchronous unless a crossing entry names it; structure
  only, so Gray coding, pulse widths and the stability of held data are left to
  the bench.
- constrained: the resets rst_dsp_n and rst_cfg_n are timed by set_max_delay
  alone, with no port budget.
- corners: the kit's extraction rules are nominal only, so the slow and fast
  corners take its capacitance times 1.12 and 0.88.
- power: the activity comes from a run without cell delays, so glitch power
  is left out.
- ir: static, with ideal supplies at the 144 VDD and 120 VSS feed points.
- routing: the router's checker skips some LEF58_ENCLOSURE rules of the LEF,
  and nets with a non-default rule were held to the LEF's spacing, not to that
  rule's.
- drc and lvs: the three SRAM macros are black boxes, not checked inside, and
  DRC density was not checked.
- coverage: 2 points in constant functions, or in code that constants switch
  off, are not counted.
- size: 30,175 of the 64,000 cells that the limits allow.
- frozen, levels and faults had nothing to judge.

.. image:: images/r07_release.png

.. image:: images/r07_clock_gates.png
