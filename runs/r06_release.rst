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

Release run
-----------

Release 1.0 is commit 4d17b9f. A fresh clone of it, with an empty build
folder and an empty HOME, ran `make signoff` in 35 minutes (8 threads a
stage): synthesis, layout, hand-off views, the whole sign-off, the final
checks, the stage balance and reset state of the final layout, and the
readings of the views. The final DEF is byte-identical to that of the first
attempt (sha256 4e877bb5...), so the figures above stand::

    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
    clock insertion and skew: PASS
    TopMetal2 spacing: PASS
    scan shift: PASS
    clone list: PASS
    PASS strict antenna: 0 markers over the limits
    PASS stage balance: spread 0.544 ns (limit 1.667 ns)
    RESET STATE PASS
    PASS views          11 of 11 present
    PASS lef            7 items pass
    PASS sdc            30 items pass
    PASS liberty        9 items pass
    PASS gds            6 items pass

`signoff run signoff/drongo_awg.toml --release` on the same tree, whose bars
allow nothing open and leave the kit's extra DRC rules out above 10,000 cells
(6 minutes)::

    PASS  drc          3 of 3 items passed, 346 s
    PASS  lvs          12 of 12 items passed, 351 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
   * - clk_dsp at the slow corner
     - 8.333 ns, setup and hold met in every mode and corner
     - setup +1.075 ns (slow), hold +0.038 ns (fast)
   * - marker to DAC, update length, DAC gap
     - constant and at most 13 cycles, at most 600 cycles, 0 cycles
     - 7 cycles (spread 0), 532 cycles, 0 cycles
   * - capture read to table write
     - at most 14 cycles
     - 7 cycles
   * - clk_dsp insertion and skew
     - at most 2.7 ns and 0.6 ns
     - 1.309 ns and 0.380 ns (slow)
   * - stage balance
     - spread at most 1.667 ns
     - 0.544 ns
   * - outline
     - 1.6:1, 53% at first placement, die at most 2,356,000 um2
     - 1.600:1, 53.0% at the floorplan, 2,355,668 um2
   * - static IR drop
     - at most 3% per rail
     - 0.05%
   * - DRC, LVS, antennas
     - clean
     - 0 markers, clean, 0 (strict deck: worst ratio 199.5 of 200)
   * - TopMetal2
     - none drawn, TM2.bR
     - 0 shapes
   * - size
     - about 32,000 cells
     - 31,478
   * - power on the workload
     - figure only
     - 50.1 mW (typical)

Hand-off views
--------------

Written by `make handoff` into build/drongo_awg/handoff/ of the clean tree,
and read by `make read-views` (build/drongo_awg/views_read/):

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256
     - rebuilt
   * - drongo_awg.gds
     - 47,163,104
     - 92463ef1250e1936204d56812b1a51219d6263e2b1b7d9fb2101f25253dbbb66
     - same records, other dates in BGNLIB and BGNSTR
   * - drongo_awg.lef
     - 87,900
     - 52070d32d23f787ea868469d5eb05979f1d9ceac0f0a7e85aaffddb658d49dfc
     - same bytes
   * - drongo_awg.v
     - 4,697,289
     - cb2b86a1dee059df1911444b55eeb9ae6234c7d0d6b777ec9583d0127d4e5a4f
     - same bytes
   * - drongo_awg_func.sdc
     - 91,866
     - f1d676f94f6b5c2263a70279be690773da4a25c84144f205c49e3867b9f03de4
     - same bytes
   * - drongo_awg_shift.sdc
     - 96,866
     - 1c3c11cf502344961248fae07073a349dff53db06ee9078109f09acb633b2d74
     - same bytes
   * - drongo_awg_slow.lib
     - 550,657
     - 11a81fc75ef31b8d2493fd4455eaffa8047c59511d14a94008de2f58818d40c3
     - same bytes
   * - drongo_awg_typ.lib
     - 551,129
     - dd233619bf836068b8d184d9b3ee9a5041d830e9483cb1737d48ea390dc2917d
     - same bytes
   * - drongo_awg_fast.lib
     - 542,285
     - 5fdd8d619c7e33b99c42372f4ff30569fb553cca75517264a89d07c8c2f8a66d
     - same bytes
   * - drongo_awg_slow.spef
     - 38,672,765
     - adedf5afea145b348623926c2b40b0d2cb60f67dfc54aa8db9e37f914a304594
     - other \*DATE line only
   * - drongo_awg_typ.spef
     - 38,672,764
     - 75938d574c30aa1038b31db1d1b6284bcd8b1c9797712e1db96c1a409e823fae
     - other \*DATE line only
   * - drongo_awg_fast.spef
     - 38,672,765
     - ac2af1a2a016a8bfcfed630701f2388151ab9e97dec869ce83fa9cf935d4bd71
     - other \*DATE line only

"Rebuilt" compares with the views of a trial build of the same layout from the
working tree, an hour earlier.

What was read of each view:

- LEF: the outline against the DEF's die; all 168 pins with side, layer and
  rectangles against the DEF; the spans of the integration notes' pin table;
  one obstruction over the whole die on each of Metal1 to TopMetal1, the six
  layers that the DEF routes on; each signal pin's gate and diffusion area
  against the sum over its net. Not read: the partial metal areas and ratios
  that the abstract writer gives, and the obstructions between wire and via
  points.
- SDC: each mode with the gate netlist and the SPEF of each corner, in six
  fresh sessions that read only the hand-off folder and the kit's Liberty.
  512 commands, no message, no unmatched object, check_setup clean, every
  loaded net annotated. Worst setup within 4 ps and hold within 5 ps of
  sign-off's in each mode and corner (hold at the fast corner reads 0.033
  against sign-off's 0.038 ns, because one SDC carries the slow corner's
  reference register for all corners).
- Liberty: each corner's model as the only cell of a wrapper with the block's
  ports, under the func SDC with the drivers and loads on its ports.
  current_design and eight exceptions on inner cells were left out, and the
  eight -reference_pin budgets were moved to the port clock at that pin's
  arrival. At all three corners the port groups agree with flat timing within
  5 ps, except the register port's and scan outputs, 16 to 72 ps pessimistic
  (clock reconvergence credit), and the resets, whose arcs read 0.29 to 1.21
  ns looser than the block's latency-free bounds, by the insertion delay
  (integration notes, section Views). Shift mode was not read through the
  models.
- GDS: top cell drongo_awg; 531 cells below it, each with geometry or empty as
  the kit's own SRAM layout ships it (24); the standard cell types and the six
  SRAMs as the DEF places them; no shape on any TopMetal2 datatype; the
  prBoundary equal to the LEF's size. Not read: the placement of each standard
  cell, which the sign-off LVS covers.

What sign-off did not check
---------------------------

Each check of the sign-off command says in a note what it left out or
estimated. The notes of the whole run of the first attempt (the layout is
byte-identical to the release run's), check by check:

- equiv and rtl: compared only with scan_en = 0 and test_mode = 0, and
  scan_out[7:0] not compared. The rtl check is not a full proof: 392 of
  12,635 compare points (u_corrector.stage3_delta and those behind it) rest on
  20,000 random cycles. The project's own equivalence proof ran on the placed
  netlist only (make ci), not on the final one.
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
- size: 31,478 of the 64,000 cells that the limits allow.
- frozen, levels and faults had nothing to judge: the configuration freezes
  nothing, no macro is a hardened block, and no fault is listed.

What stays open
---------------

Nothing is pending and no check failed. These stand as limits, each with its
reason in the README (Known limits): the fast SRAM views at -55 C, density
rules not run on a block without fill, the worst strict antenna ratio at 199.5
of 200, the TopMetal1 obstruction of the abstract, the Liberty views without
-through and -to exceptions and with port budgets that the chip restates, the
8-cycle hold-off after rst_dsp_n that assumes clk_dsp at least about 4 times
clk_cfg, and the two reads without a use that the RTL makes.

.. image:: images/r06_release.png
