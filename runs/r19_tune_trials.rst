r19: trial layouts of the clock tune
====================================

These trials laid out release 4.1's design (same RTL, SDC, synthesis,
floorplan, pins and placement) to find and remove the drift that left release
4.1's routed skew at 0.598 ns (specification, section Skew margin). Each ran
in a build folder of its own (build/c1, build/c2) with 8 threads, from release
4.1's placement, to the final timing on extracted parasitics and the
project's clock check. Skew is over all clk_dsp sinks at the slow corner
without derate, as the clock check takes it.

Release 4.1's layout under the new clock check (its final DEF and SPEFs,
scripts/clock_arrival.tcl and scripts/clock_check.py with the settings of
release 4.2) fails, as it should, on its skew alone::

    fault: slow func: skew 0.598 ns over the routed target of 0.57 ns (u_capture.u_capture_bank1.u_macro/A_CLK to u_capture.bank_read_data[0][7]$_DFF_PP0_/CLK)
    clock insertion and skew: FAIL (slow skew 0.598 ns against the routed target of 0.57 ns; limit 0.6 ns)

Its reads (0.469 to 0.591 ns) are over the new floors and its worst SRAM clock
slew (0.066 ns) is under 0.07 ns.

Drift
-----

We first read release 4.1's final DEF (run r18) against its slow SPEF. A
script of our own (not kept in the project) took each clock net's routed
length by layer from the DEF, its pin spanning tree, and its resistance and
capacitance from the SPEF and from the estimate of the platform's RC script
scaled by 1.12 on the same routed lengths. Its timing session reproduced the
clock check's figures exactly (register mean 1.4785 ns and every lead and
lag). The global route's own figures per net could not be recovered, since
the layout tool's database does not read in the open tool.

.. list-table::
   :header-rows: 1

   * - macro
     - lead, routed less global routes
     - earliest lag, same
     - read register branch net: um, Metal5 share, C extracted / estimate
     - R extracted / estimate
   * - capture bank 0
     - +0.010
     - +0.037
     - 881, 80%, 0.116 / 0.103 pF
     - 1270 / 797 ohm
   * - capture bank 1
     - +0.007
     - +0.018
     - 930, 81%, 0.116 / 0.108 pF
     - 1492 / 878 ohm
   * - drive memory
     - +0.005
     - +0.026
     - 716, 54%, 0.089 / 0.102 pF
     - 1378 / 732 ohm
   * - target memory
     - -0.010
     - +0.021
     - 443, 66%, 0.064 / 0.058 pF
     - 1298 / 530 ohm
   * - playback table 0
     - -0.008
     - +0.018
     - 662, 70%, 0.097 / 0.083 pF
     - 1434 / 670 ohm
   * - playback table 1
     - 0.000
     - +0.015
     - 561, 69%, 0.068 / 0.071 pF
     - 1370 / 590 ohm

The branch nets lie within 0.81 to 1.05 of their spanning tree and the tree
nets' median is 0.94, so nothing detours, along the pin faces included.
Per layer, Metal5 extracts at 1.38 times the estimate's capacitance and
Metal2 to Metal4 at 0.65 to 0.73 times; resistance is 0.44 ohm/um on every
layer against 0.63 to 2.54 in the estimate, and a via about 20 ohm against 2.
The register mean moved 0.023 ns later. The method follows from that
(specification, section Skew margin): size the branches on the extracted
wires.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
     - what it showed
   * - c1a
     - release 4.1's layout (b3's route) with the clock tune in sizes only:
       the read register branches aimed at 0.135 ns, then each SRAM branch
       at its floor plus 0.005 ns, on the routed SPEF
     - tuned skew 0.599 ns; routed 0.598 ns
     - the tune's routing moved leads and lags by 0.003 ns at most, so the
       extracted wires are a sound place to tune; but no size fits: bank 1's
       and the drive memory's SRAM branches lead by 0.427 ns at least with
       every size pair, and bank 0's read registers lag either 0.099 ns
       (branch _8) or 0.168 ns (_4), nothing between
   * - c1b
     - c1a plus a lag buffer (sg13g2_buf_2, _4 or _8) in front of a branch
       buffer where sizes miss, in a structure pass, then a sizes pass on a
       new extraction
     - tuned 0.539 ns; after the second routing 0.542 ns; floors 0.52 ns met
     - the lag buffers (bank 0's read branch, bank 1's and the drive
       memory's SRAM branches) fill the gaps; the method works at 4.1's floors
   * - c2a
     - the whole flow from release 4.1's placement with the floors derived
       again (2P 0.54 ns, with 0.085 ns of variation and 0.37 ns of lead
       need) and the global route bound at 0.60 ns
     - global route stage failed: skew 0.604 ns
     - with the floor 0.02 ns higher the global route figures sit 0.02 ns
       higher; the tune, not that stage, sets the routed skew, so its bound
       became 0.62 ns
   * - c2b
     - c2a with the global route bound at 0.62 ns
     - structure pass 0.581 ns; sizes pass left bank 1's read at 0.513 ns,
       under its floor, and the skew at 0.579 ns
     - each read register branch aimed at the band on its own and each SRAM
       branch then did what it could: the sizes pass moved bank 1's read
       registers to 0.120 ns, where no SRAM size reached the floor; and
       bank 1's read showed 0.086 ns of variation against 0.085 ns
   * - c2c
     - the forms of both branches of every macro chosen together for the
       least skew with every read at its floor plus 0.005 ns; floors with
       the clock to output at the 0.07 ns slew that the SRAM leaves hold
       (2P 0.525 ns, variation share 0.09 ns)
     - structure pass 0.546 ns; sizes pass 0.556 ns; routed 0.552 ns; setup
       +0.111 ns, hold +0.050 ns (flow's final timing)
     - kept
   * - c3
     - c2c with the review's fixes (design review, R42-4 to R42-13): each read
       held to the larger of its kind's floor and its own, the tune aiming
       0.01 ns over it and holding 0.56 ns, the tree's latest register in the
       tune's skew, leads in 0.30 to 0.53 ns on the routed wires
     - structure pass 0.548 ns; sizes pass 0.549 ns; routed 0.550 ns; 2P
       reads 0.540 to 0.541 ns; setup +0.116 ns, hold +0.050 ns (flow's final
       timing)
     - kept: the release layout (run r20 rebuilt it from the committed flow)

The review's own runs (design review, section Skew margin): r1 ran the flow
again from the floorplan with a detailed route seed of 7, which changed 14
signal nets and no clock net, so the tune's result was c2's; r2 moved one
tie cell beside capture bank 0's read register branch buffer by 4.8 um at the
start of the route stage, which rerouted 4,445 nets (164 clock nets), and the
tune still ended at 0.549 ns tuned and 0.545 ns routed, with other forms
(leads 0.380 to 0.388 ns, lags 0.145 to 0.157 ns).

Metal-only ECO trials
---------------------

make eco-trial takes the spare flop nearest capture bank 0's read pins onto
the nearest ungated clk_dsp leaf with room, with the kept clock set under
dont_touch and as the detailed router's first nets, and routes the change
without moving a cell (tests/cases/eco_spare_register.tcl).

.. list-table::
   :header-rows: 1

   * - trial
     - start
     - change report
     - clock check of the ECO build
   * - e1
     - c2c's final database
     - PASS: no cell added, moved or resized; clknet_leaf_83_clk_dsp (188.2
       to 193.4 um) and the spare's tie net changed; kept nets 206, changed 0
     - skew 0.552 ns as before; every SRAM pin and read register arrival
       unchanged; the five flops on leaf 83 arrive 5.5 ps later
   * - e2
     - c3's final database, with taps in the kept set
     - PASS: kept nets 208 (63 on the branches, 10 taps), changed 0
     - skew 0.550 ns; reads 0.540 to 0.541 ns against the ECO build's floors
       (0.52 ns); PASS against the 0.6 ns limit

The first e1 run showed that nearest_spare offered the spare again once its
clock had left its tie net; the query now counts a spare with any input off
its group's tie nets as taken, with cases in tests/test_eco.py.

Not run: sign-off on any trial (run r20 signs off c3's layout as the flow rebuilt it),
power on a trial, a second router seed, a cell move elsewhere than at
capture bank 0.
