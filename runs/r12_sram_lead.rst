r12: SRAM clock leads and read register lag at 7.143 ns
========================================================

Run r11 showed that only the SRAM reads keep release 2.0's layout from
7.143 ns. These trials built the whole layout at 7.143 ns, each from synthesis
to GDS in a build folder of its own, and changed only the clock tree step
(flow/cts.tcl) and its settings. Each was judged from the flow's final timing
report, the project's clock check and ``make timing-classes``; dev30c and the
kept layout were also run through sign-off's slack, clocks, electrical and
power checks in a folder of their own.

The SDC at 7.143 ns, the repair margins (setup 0.85 ns, hold 0.10 ns) and
everything outside the clock tree step were the same in every trial.

.. list-table::
   :header-rows: 1

   * - trial
     - what changed
     - SRAM leads, routed (ns)
     - skew (ns)
     - setup, slow (ns)
     - what it showed
   * - dev30a
     - release 2.0's step (a leaf moves up the tree a level at a time) with
       the range 0.40 to 0.52 ns
     - 0.212 to 0.478 (tree)
     -
     - -0.212
     - the 2P macros share a leaf between their A and B clocks, and other
       leaves carry registers too, so the step never started for them
   * - dev30b
     - a copy of the leaf for the SRAM pins alone
     - 0.333 to 0.478 (tree)
     -
     - -0.078
     - moving up a level is often blocked by the fanout limit
   * - dev30c
     - search over the nearest ungated tree nets with room, each clock buffer
       size, the leaf halfway to the driver, three passes
     - 0.482 to 0.525
     - 0.603
     - +0.034
     - every pin in range at the tree; routing added 0.03 to 0.05 ns, and the
       skew limit failed by 3 ps; sign-off slack +0.035 ns, hold +0.068 ns,
       power 39.43 mW
   * - dev30d
     - range 0.36 to 0.46, leaves of read registers alone resized to lag
     - 0.369 to 0.490
     - 0.628
     - -0.012
     - the leaf halfway loads the net it hangs on, and a register leaf below
       it came out 0.15 ns after the mean
   * - dev30e
     - the leaf placed beside the driver of the net it hangs on
     - 0.378 to 0.522
     - 0.584
     - -0.019
     - the long wire now hangs on the SRAM's own leaf; the 2P reads need more
       lead than the skew leaves
   * - dev30f, dev30g, dev30i
     - a buffer of their own for the read registers, lag at most 0.06, 0.12
       and 0.10 ns
     - 0.376 to 0.524
     - 0.582 to 0.629
     - -0.037 to +0.007
     - one buffer stage lags more than 0.1 ns, so at 0.06 and 0.10 few leaves
       took one; at 0.12 the 2P reads still failed on registers that the step
       had not found
   * - dev30h, dev30j
     - no lag; aim near the top of the range, then a range per macro kind
       (2P 0.42 to 0.48 ns, 1P 0.36 to 0.44 ns)
     - 0.341 to 0.537
     - 0.592 to 0.597
     - -0.011, +0.024
     - a 2P read sees at most about 0.47 ns this way; dev30j passed slack
       but left the 2P reads 24 ps
   * - exp_k
     - lag of the latest read register at most 0.14 ns, 2P aim 0.39 ns
     - 0.356 to 0.417
     - 0.560
     - -0.003
     - bank_read_data[0][8] and [0][11] were not lagged: at the tree their D
       pins sat behind inverters of placement's repair, which the search did
       not follow
   * - exp_m, kept
     - the search follows buffers and inverters from the macro pins
     - 0.358 to 0.423
     - 0.564
     - +0.056
     - 44 read register leaves lagged; the 2P reads lead the slack, and the
       skew keeps 0.036 ns
   * - exp_n
     - 2P aim 0.41 ns
     - 0.360 to 0.525
     - 0.669
     - +0.121
     - routing moved the drive memory's lead by +0.10 ns, and the skew failed;
       the aim went back to 0.39 ns

What we learned:

- A read sees the SRAM pin's lead plus its read register's lag, and the skew
  limit bounds that sum at 0.6 ns, less the spread of the other registers and
  what routing moves. The lag buys read slack without raising the skew where
  the SRAM pin is the earliest sink and the read register the latest.
- Routing moved single leads by -0.02 to +0.10 ns from the tree's placement
  estimate, most where the SRAM's leaf drives a long wire. The aims keep about
  0.04 ns of the skew for that.
- Placement's setup repair puts buffers and inverters between an SRAM output
  and its read register, and post-tree repair takes some of them out again, so
  the read registers are found by following them.

Not checked here: DRC, LVS, antennas and the rest of sign-off, which the
release run gives for the kept layout (run r13_release).
