r06: closure review and release 1.0
===================================

The layout of run r05 passed the whole sign-off. This run takes it through a
closure review of its antennas, hand-off views and bench, and then through
`make signoff` from a clean checkout and `signoff run --release`, which make it
release 1.0. The RTL is unchanged since the freeze at 73548aa.

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - effect
   * - an sg13g2_antennanp diode beside every input pin (108), placed after
       the clock tree at the core edge next to its pin
     - the chip's wires into the inputs are long, and the abstract carried no
       diode for them
     - setup and hold moved by a few ps; cell area +472 um2
   * - the hand-off LEF gets each signal pin's gate and diffusion area from
       the final DEF and the cell LEFs (scripts/lef_antenna.py)
     - the chip judges the nets that cross the edge from the LEF alone
     - 108 inputs with 0.1807 to 1.4508 um2 of gate and 2.0154 um2 of diode,
       58 outputs with 0.7086 um2 of driver; the abstract writer's own figures
       agree on every pin
   * - the final DEF is extracted as sign-off extracts it, in a stage of its
       own
     - the platform's RC script had set the via resistances to a tenth of the
       technology LEF's, and the router's own extraction gave 3% more
       capacitance than sign-off's (286.7 against 278.2 pF in all)
     - the hand-off SPEF read 64 ps less setup slack at the slow corner than
       sign-off; now 4 ps
   * - the hand-off SDC and timing models read the SPEF before the SDC
     - the port budgets refer to the register at the mean clock arrival,
       which the views had picked without parasitics
     - hold read up to 13.5 ps off sign-off's; now at most 5 ps
   * - the bench's SRAM models report every macro enable, and the bench holds
       them to the specification (Units, Memory enables)
     - mutant 97, which reads the idle playback table every cycle, survived
     - mutant 97 is caught by the adcgap run; mutants 30/30 and 20/20

Strict antenna run
------------------

The kit's antenna deck, with a diode credited only from the layer that joins
it, ran first on the GDS of run r05 (9 minutes, at the deck's own limits):
0 markers. It then ran on the layout with the input diodes, listing every gate
from half the limits up, 1,656 markers there, none at a limit::

    Ant.b_Metal2              10       0
    Ant.b_Metal3             150       0
    Ant.b_Metal4             374       0
    FIGURE strict_antenna_worst_metal_ratio 199.5 (limit 200) Ant.b_Metal4 at (639.44,259.595;...)
    FIGURE strict_antenna_worst_via_ratio none listed, so below the listing threshold
    PASS strict antenna: 0 markers over the limits

The worst gate is the input of hold buffer hold10344, on a 250 um net from
repair buffer rebuffer2233 whose 95 um of Metal3 on the gate's side joins the
driver only through Metal4 and Metal5. Cumulative to Metal4 it reaches 199.5,
under the limit of 200 and far from the 220 at which a net would need a fix.
The router's antenna check reads it below its 10% repair margin, and a trial
with a 25% margin placed no more diodes, so the net stands as it is. No net is
over 200, so nothing is pending. make signoff now runs this check among the
final checks.

First attempt at the release
----------------------------

`make signoff` from a clean checkout of commit 54c54ec (23 minutes):

::

    PASS  drc          3 of 3 items passed, 1278 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 7403, recorded as 7395 (within 0.02)
    SIGNOFF FAIL drongo_awg (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Every other check passed, the die area goal among them (2,355,668 um2 against
2,356,000). The recorded figures were those of r05, and a count must match
exactly: the diodes' layout has 7,403 excepted endpoints. The same tree then
renewed runs/signoff.csv with `--record` on the checks that give the recorded
figures. The final checks run by hand on that tree found one fault of our own:
the strict antenna run gave the deck a relative report path, which the deck
reads from the GDS's folder, so it wrote no report and the check failed as it
should. The script now makes its paths absolute, and a test runs it from
another folder. Every other final check and every view reading passed there.

Figures
-------

From the whole sign-off of the first attempt. The layout is byte-identical to
that of the release run.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup slack, func, slow / typ / fast
     - +1.051 / +2.620 / +3.032 ns
     - +1.075 / +2.613 / +3.025 ns
   * - hold slack, func, slow / typ / fast
     - +0.183 / +0.096 / +0.041 ns
     - +0.179 / +0.092 / +0.038 ns
   * - setup slack, shift, slow
     - +2.849 ns
     - +2.982 ns
   * - power on the workload (typical)
     - 50.1 mW
     - 50.1 mW
   * - static IR drop, worst rail
     - 0.57 mV (0.05%)
     - 0.57 mV (0.05%)
   * - cell area, utilization
     - 575,651 um2, 55.5%
     - 576,123 um2, 55.5%
   * - die area
     - 2,355,668 um2
     - 2,355,668 um2
   * - clk_dsp insertion and skew, slow
     - 1.241 / 0.360 ns
     - 1.309 / 0.380 ns
   * - SRAM clock pins ahead of the register mean, slow
     - 0.296 to 0.327 ns
     - 0.299 to 0.338 ns
   * - stage balance, routed
     - 0.512 ns
     - 0.544 ns
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The r05 figures came from the platform's via resistances, so the clock and
stage figures moved mostly with the extraction, not with the layout.

.. image:: images/r06_release.png
