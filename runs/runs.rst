Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner in func mode, hold is the worst of the slow and fast corners (ideal
clocks before the tree). Overflow is global-route tracks, DRC the router's
own count. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - r01_trial_placement
     - c30195f
     - placement
     - +0.534
     - 0
     - -0.548 (ideal)
     -
     -
     - 502,941 (TAPS 12)
   * - r02_grid_walls
     - 2499d03 (before the grid fix)
     - global route
     -
     -
     -
     - about 22,000
     -
     -
   * - r03_port_buffers
     - 2499d03 (before the port fix)
     - final
     - +1.051
     - 0
     - +0.041
     - 0
     - 0
     -
   * - r04_first_final
     - 4b149c8
     - whole sign-off: PASS
     - +1.051
     - 0
     - +0.041
     - 0
     - 0
     - 575,651
   * - r05_clean_signoff
     - 0903127
     - make signoff from a clean checkout: PASS
     - +1.051
     - 0
     - +0.041
     - 0
     - 0
     - 575,651
   * - r06_release (first attempt)
     - 54c54ec
     - make signoff from a clean checkout: FAIL (record)
     - +1.075
     - 0
     - +0.038
     - 0
     - 0
     - 576,123
   * - r06_release
     - 4d17b9f
     - make signoff and --release from a clean checkout: PASS, release 1.0
     - +1.075
     - 0
     - +0.038
     - 0
     - 0
     - 576,123
   * - r07 trial cg (clock gates, stock pins)
     - fbdcdd5 with the flow of 4d17b9f
     - final: rejected, 157 of 168 pins moved
     - +1.072
     - 0
     - +0.038
     - 0
     - 0
     -
   * - r07 trial cg3 (gates placed, pin plan)
     - 23ab72f
     - final, sign-off --only timing, logic, power: PASS, 36.9 mW
     - +0.887
     - 0
     - +0.026
     - 0
     - 0
     - 570,890
   * - r07_release (working tree)
     - abbb047 (the layout's inputs as at b94450b)
     - whole sign-off: FAIL (record, figures of 1.0), then --record
     - +0.794
     - 0
     - +0.062
     - 0
     - 0
     - 559,004
   * - r07_release
     - b94450b
     - make signoff and --release from a clean checkout: PASS, release 1.1
     - +0.794
     - 0
     - +0.062
     - 0
     - 0
     - 559,004
   * - r08 ECO (working tree)
     - 538ef29
     - ECO on release 1.1's database, whole sign-off of its configuration:
       FAIL (goals: a trial ceiling of 8 cells; record: no row), then PASS
       with --record
     - +0.794
     - 0
     - +0.062
     - 0
     - 0
     - 559,130
   * - r08_release
     - f513bff
     - make signoff (both configurations) and --release of both from a clean
       checkout: PASS, release 1.2
     - +0.794
     - 0
     - +0.062
     - 0
     - 0
     - 559,130
   * - r09_release
     - 250c6f3
     - make signoff and --release from a clean checkout: PASS, release 2.0
       with spare cells
     - +1.132
     - 0
     - +0.067
     - 0
     - 0
     - 566,960 (10,995 of it spares)
   * - r10_release
     - 03fdb65
     - make signoff of both configurations and --release of both from a clean
       checkout: PASS, release 2.1, a metal-only ECO from 11 spares
     - +1.120
     - 0
     - +0.067
     - 0
     - 0
     - 566,964 (no cell added)
   * - r11_grade_timing
     - 8f20ebd
     - release 2.0's routed database timed at 7.143 ns, every mode and corner:
       104 failing endpoints, 102 of them SRAM reads
     - -0.058
     - -2.810
     - +0.061
     - 0
     - 0
     - 566,964 (release 2.0)
   * - r12_sram_lead
     - 95f53c3
     - fourteen layouts at 7.143 ns trying SRAM clock leads and read register
       lag; the kept one (exp_m) passed sign-off's slack, clocks, electrical
       and power checks
     - +0.056
     - 0
     - +0.041
     - 0
     - 0
     - 573,316
   * - r13_release
     - f6834cc
     - make signoff and --release from a clean checkout: PASS, release 3.0,
       the 140 MHz grade
     - +0.056
     - 0
     - +0.041
     - 0
     - 0
     - 573,316
   * - r14_release
     - 671df07
     - make signoff and --release from a clean checkout: PASS, release 3.1,
       every bench run at 7.143 ns, the layout of r13 byte for byte
     - +0.056
     - 0
     - +0.041
     - 0
     - 0
     - 573,316
   * - r15_compact_trials
     - 59b9333
     - sixteen trial layouts of the compact outline, 1,883,073 um2, judged at
       placement and global route; the kept one (t14) passed sign-off's whole
       run on the working tree, record aside
     - +0.021
     - 0
     - +0.053
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 568,455
   * - r16_release
     - 679c359
     - make signoff and --release from a clean checkout: PASS, release 4.0,
       the compact outline, die 1,883,073 um2
     - +0.021
     - 0
     - +0.059
     - 0 (2 edges over the adjusted capacity)
     - 0
     - 568,455
   * - r17_branch_trials
     - 2b81892
     - eight trial layouts of the SRAM clock branch on release 4.0's outline;
       the kept one (b3, rebuilt as b8) passed the project's clock check,
       routed skew 0.598 ns
     - +0.139
     - 0
     - +0.055
     - 0 (3 edges one track over the adjusted capacity in the last pass)
     - 0
     - 566,439
   * - r18_release
     - 263157b
     - make signoff and --release from a clean checkout: PASS, release 4.1,
       the SRAM clock branch, setup goal +0.08 ns met
     - +0.140
     - 0
     - +0.064
     - 0 (3 edges one track over the adjusted capacity in the last pass)
     - 0
     - 566,439
   * - r19_tune_trials
     - f0f84bf
     - trial layouts of the clock tune on release 4.1's outline and
       placement, the drift read against the extraction, and metal-only ECO
       trials; the kept one (c3) routed skew 0.550 ns
     - +0.116
     - 0
     - +0.050 (flow)
     - 0 (30 edges one track over the adjusted capacity in the last pass)
     - 0
     - 568,005
   * - r20_release
     - d6737b9
     - make signoff and --release from a clean checkout: PASS, release 4.2,
       the clock tune, routed skew 0.550 ns against the 0.57 ns target
     - +0.116
     - 0
     - +0.046
     - 0 (30 edges one track over the adjusted capacity in the last pass)
     - 0
     - 568,005
   * - r21_release
     - 4d813a3
     - make signoff and --release from a clean checkout of release 4.3:
       release 4.2's layout byte for byte, bench judging STATUS reads met by
       rst_dsp_n, ECO change report on every route point
     - +0.116
     - 0
     - +0.046
     - 0 (as r20)
     - 0
     - 568,005
   * - r22_release
     - 2a12769
     - make signoff and --release from a clean checkout of release 4.4: the
       pass's swap marked at the pass end, reset clears into the SRAM pins
       timed and checked (+0.921 ns), hold-off delay judged (2.61 ns),
       spares fixed after the tree, setup repaired at placement; trials t0
       to t4
     - +0.120
     - 0
     - +0.069
     - 0 (2 edges one track over the adjusted capacity in the last pass)
     - 0
     - 566,407

Records: r01_trial_placement.rst, r02_grid_walls.rst, r03_port_buffers.rst,
r04_first_final.rst, r05_clean_signoff.rst, r06_release.rst, r07_release.rst,
r08_release.rst, r09_release.rst, r10_release.rst, r11_grade_timing.rst,
r12_sram_lead.rst, r13_release.rst, r14_release.rst, r15_compact_trials.rst,
r16_release.rst, r17_branch_trials.rst, r18_release.rst, r19_tune_trials.rst,
r20_release.rst, r21_release.rst, r22_release.rst.
From r06 on, WNS and hold come from the final layout extracted as sign-off
extracts it. The filter length was chosen from the counts in size.rst.

RTL freeze
----------

The RTL is frozen at commit 73548aa, after run r04 passed the whole sign-off.
From there on an RTL change needs a reason from a report, a review finding or
a failing test, and coverage (99.7% of lines, 99.4% of branches at the
freeze) runs in CI beside the bench and the mutants.

Release 1.1 changed the RTL for the power report of release 1.0 (the clock
gates, specification, section Clock gating) and for review finding CG-02 (the
redundant load conditions).
