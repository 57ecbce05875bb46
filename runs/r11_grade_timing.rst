r11: release 2.0's layout timed at 7.143 ns
============================================

Release 3.0 is a 140 MHz grade of the same block. Before planning it we timed
release 2.0's routed database, unchanged, with the grade's constraints:
clk_dsp at 7.143 ns, the same 0.25/0.05 ns uncertainty and 5% derates on cells
and nets, in both modes at the slow, typical and fast corners.

How it was run
--------------

Release 2.0 was rebuilt from commit 250c6f3's tree (the build of 03fdb65,
whose final DEF was byte-equal to release 2.0's, sha256 237d1dd2a0d40772...).
The failing endpoints come from ``make timing-classes`` with CLASS_DEF and
CLASS_SPEF_DIR pointing at that build and the committed SDC at 7.143 ns
(scripts/timing_classes.tcl, one OpenSTA session for each mode and corner, the
flow's own extraction of each corner; scripts/timing_classes.py sorts the
endpoints). A second pass with SLACK_LIMIT = 1.0 listed near-critical
endpoints for the plan. Sign-off's own timer was not run on this layout.

Failing endpoints
-----------------

Only the slow corner in func mode fails, and only on setup. Hold, recovery and
removal are met everywhere, and shift mode is met at every corner.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - TNS (ns)
     - SRAM clock arrival (ns)
   * - SRAM read, 2P 512x32 (capture banks, drive memory)
     - 77
     - -0.058
     - -2.499
     - 1.328 to 1.367
   * - SRAM read, 1P 512x32 (playback table 1)
     - 25
     - -0.037
     - -0.270
     - 1.495
   * - SRAM read, 1P 512x16 (target memory)
     - 0
     - +0.042
     -
     - 1.367
   * - logic, u_corrector (filter taps 1 and 5, stage1_error to stage2_sum)
     - 2
     - -0.028
     - -0.041
     -
   * - paths into SRAM pins, DAC, ADC, resets, clock-gate enables
     - 0
     - 
     -
     -

The worst read, with the sign-off derates::

    1.367 ^ u_capture.u_capture_bank0.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
    6.933 8.300 ^ u_capture.u_capture_bank0.u_macro/A_DOUT[30]
    0.000 8.300 ^ u_capture.bank_read_data[0][30]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
    8.715 ^ u_capture.bank_read_data[0][30]$_DFF_PP0_/CLK
    -0.250 clock uncertainty, +0.094 reconvergence pessimism, -0.316 library setup
    8.242 data required, -0.058 slack (VIOLATED)

Met classes, worst slack at the slow corner unless named:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ns)
     - clock at the register (ns)
   * - DAC output, setup against the pin
     - +0.247 (dac_data[9])
     - 1.694
   * - ADC input, setup against the pin
     - +1.537
     - 1.556
   * - ADC input, hold at the fast corner
     - +0.315 (adc_data[3])
     - 0.721
   * - paths into SRAM pins, setup
     - +0.860 (table 1, A_MEN)
     - SRAM 1.353
   * - paths into SRAM pins, hold at the fast corner
     - +0.120 (2P)
     -
   * - reset recovery
     - +0.987
     -
   * - logic stages of u_phase, u_register_bank and u_scheduler
     - +0.057, +0.054 and +0.027
     -
   * - worst hold, every mode and corner
     - +0.061 (fast)
     -

What it means for the plan
--------------------------

- The grade is limited by the SRAM reads alone. Release 2.0's SRAM clock pins
  led the register mean by 0.239 to 0.398 ns. Table 1 had the smallest lead,
  and the 2P reads have the longest clock to output. A lead of about 0.45 ns
  at every SRAM clock pin covers the worst read with about 0.1 ns to spare.
- The paths into the macros have 0.86 ns of setup slack, so a further 0.1 to
  0.2 ns of lead costs them nothing that they need.
- The DAC output keeps +0.25 ns with an insertion of 1.69 ns. It does not
  allow a later register clock there.
- Two filter paths miss by 28 and 14 ps. Setup repair aimed at the new
  period reaches them.
