r01: trial placement
====================

The first run of the full design through synthesis, floorplan, grid, scan
swap, global placement, stitching and detailed placement (`make flow-ci`,
TAPS 12 at the time, 8 threads, about 65 s).

The outline came from the synthesized area with every flop at its scan size:
502,941 um2 of cells and 656,700 um2 of macros give 53% in a 1.6:1 die. The
south row (target memory, two capture banks, 40 um channels and the 200 um
clock corner) binds the width. Orientation follows the SRAM LEFs, whose pins
are on the bottom edge: the north row is R0, the south row MX, so every pin
edge faces the logic band.

Placed timing at the slow corner, ideal clocks, scan flops, 5% derates and
the uncertainties::

    worst slack max 0.534
    tns max 0.000
    worst slack min -0.548

The worst paths run from the capture read registers into the corrector's
error register (`u_capture.bank_read_data[0][2]` to
`u_corrector.u_filter.stage1_error[8]`), then into the tap sums. No RTL change
was needed for timing. Hold is negative only on the ADC and clk_cfg inputs,
which the plan pads after the tree. Stage balance at placement was a spread
of 0.497 ns against 1.667 ns.

.. image:: images/r01_placed.png
