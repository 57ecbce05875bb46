r04: first final layout, whole sign-off passes
==============================================

The layout of commit 4b149c8 (TAPS 13), rebuilt unchanged at the commit that
adds this record, taken through the whole sign-off with `--record` and then
the project's own checks of the final layout (`make signoff`). The register
cloning rule was in the flow; its reasons are below.

Sign-off, last lines of the run::

    PASS  crossings    7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS drongo_awg: 30 passed; not applicable: frozen, levels, faults, record

The first whole run on the same layout failed two items, which this run
mends: crossings, because no [[crossing]] was listed yet (the register-port
handshake is two synchronized levels with held data, and each reset pin enters
a reset synchronizer), and record, because runs/signoff.csv did not exist.
The IR check was then fed at every TopMetal1 pin; this run feeds it at the 264
points where the chip's TopMetal2 straps cross them (scripts/power_sources.py).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typ / fast
     - +1.051 / +2.620 / +3.032 ns
   * - hold slack, func, slow / typ / fast
     - +0.183 / +0.096 / +0.041 ns
   * - setup slack, shift, slow
     - +2.849 ns
   * - power on the workload (typical)
     - 50.1 mW
   * - static IR drop, worst rail
     - 0.57 mV (0.05%)
   * - cell area, utilization
     - 575,651 um2, 55.5%
   * - die, core
     - 1941.41 x 1213.38 um, 1900.80 x 1168.02 um
   * - wire length
     - 2.01 m, Metal2 to Metal5
   * - router violations, DRC markers
     - 0, 0

Project checks on the final layout (build/drongo_awg/final_checks/):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clk_dsp insertion and skew, every corner and mode
     - 1.241 / 0.360 ns slow, 0.780 / 0.224 typ, 0.520 / 0.149 fast; SRAM
       clock pins 0.296 to 0.327 ns ahead of the register mean at slow
   * - stage balance, routed, slow, SPEF
     - spread 0.512 ns (6.120 to 6.632 ns), limit 1.667 ns
   * - TopMetal2
     - 0 shapes, no TM2.bR violation
   * - scan shift through all eight chains of final.v
     - 7 chains of 525/526 flops on clk_dsp and 85 on clk_cfg, no mismatch, no X
   * - reset state, RTL and final netlist
     - pass
   * - clone list
     - no register cloned

Stage balance at the routed design::

    corrector  stage1   6.443  u_capture.read_select -> u_corrector.u_filter.stage1_error[3]
    corrector  stage2   6.602  u_corrector.u_filter.stage1_error[1] -> gen_tap[3].stage2_sum[32]
    corrector  stage3   6.600  gen_tap[0].stage2_sum[29] -> u_corrector.stage3_delta[23]
    corrector  stage4   6.578  u_corrector.drive_read_data[0] -> u_corrector.stage4_sample[7]
    playback   stage1   6.632  u_phase.input_marker -> u_scheduler.stage1_amplitude[7]
    playback   stage3   6.471  u_playback.read_table0[3] -> u_playback.stage3_rows[0][17]
    playback   stage4   6.321  u_playback.stage3_rows[1][4] -> u_playback.stage4_rows[2][24]
    playback   stage5   6.120  u_playback.stage4_rows[5][4] -> u_playback.stage5_dac_data[4]

Cloning. The rule takes a register with over 16 loads spread over more than
100 um, and only where its output side has under 0.5 ns of placed slack. The
candidates that passed the fanout test, from place.log:

.. list-table::
   :header-rows: 1

   * - register
     - loads
     - spread
     - slack out / in
     - decision
   * - u_corrector.u_filter.stage1_error[15]
     - 358
     - 292 um
     - 1.008 / 2.098 ns
     - kept
   * - u_corrector.u_filter.stage1_error[1]
     - 38
     - 119 um
     - 0.831 / 1.026 ns
     - kept
   * - u_corrector.u_filter.stage1_error[0]
     - 32
     - 103 um
     - 1.041 / 0.715 ns
     - kept
   * - u_scheduler.active_table
     - 44
     - 115 um
     - 4.353 / 5.721 ns
     - kept
   * - u_capture.read_select, u_capture.result_bank, u_playback.read_select
     - 62, 64, 64
     - within 73 um
     - 
     - kept

With the old 2.0 ns bar, one clone of stage1_error[15] (four groups of 87,
105, 100 and 66 loads) raised that register's slack by 0.18 ns, cost the
design 0.09 ns of placed WNS elsewhere, and left the CI equivalence proof
undecided after 13 minutes. Timing has 1.0 ns to spare, so the bar went to
0.5 ns and no clone is made.

Not run here: a strict run of the kit's antenna deck, with a diode credited
only from the layer that joins it (the sign-off antenna check passed with no
diode; run r06_release has it), and DRC density rules, which the configuration
does not ask for.

.. image:: images/r04_final.png
