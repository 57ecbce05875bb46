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
