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
