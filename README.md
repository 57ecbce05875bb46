# drongo-awg

drongo-awg is the barrier-bucket waveform synthesizer of an LLRF controller ASIC.
It plays up to four barrier pulses from a 512-entry table into a 16-bit DAC at
120 MHz, captures the cavity gap voltage in the same bins, and once per
averaging interval corrects the waveform through a 13-tap inverse
cavity-response filter. It is one flat IHP SG13G2 block, `drongo_awg`, with six
SRAM macros: 31,478 synthesized cells, a die of 1941.41 x 1213.38 um.

![final layout, run r04](runs/images/r04_final.png)

**Status: signed off.** `make signoff` from a clean checkout gave SIGNOFF
PASS and every project check passed (run r05). Nothing is pending.

## Targets and results

Each figure names the run record in runs/ that produced it.

| target | specification | measured | run |
|---|---|---|---|
| clk_dsp at slow, 1.08 V, 125 C | 8.333 ns, setup and hold met | setup slack +1.051 ns, hold slack +0.041 ns (fast) | r04 |
| clk_cfg and shift mode | 33.333 ns, 50 ns | met in every mode and corner | r04 |
| marker to DAC | constant, at most 13 cycles | 7, spread 0 | r04 (bench) |
| update length at 200 kHz | at most 600 cycles | 532 cycles, plus a 47-cycle start at D = 31 | r04 (bench) |
| DAC gap after fill | 0 cycles | 0 | r04 (bench) |
| capture read to table write | at most 14 cycles | 7 | r04 (check-latency) |
| clk_dsp insertion delay | at most 2.7 ns | 1.24 ns slow, 0.78 typ, 0.52 fast | r04 (clock check) |
| clk_dsp skew, flops and SRAM clock pins | at most 0.6 ns | 0.36 ns slow | r04 (clock check) |
| outline | 1.6:1, 53% at first placement | 1.600:1, 53.0% at the floorplan, 54.0% placed with repair buffers | r04 |
| stage balance | spread at most 1.667 ns | 0.512 ns routed (0.497 at placement) | r04 |
| static IR drop | at most 3% per rail | 0.05% (0.57 mV), fed at the chip strap crossings | r04 |
| DRC and LVS | clean | 0 markers, LVS clean | r04 |
| TopMetal2 | none drawn, TM2.bR | 0 shapes | r04 |
| size | about 32,000 cells | 31,478 at TAPS = 13 | size |
| clone list | clones keep their source's name, loads listed | no register met the clone rule, none cloned | r04 |
| power on the workload | (figure only) | 50.1 mW at the typical corner | r04 |

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface note, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench with its own reference model |
| model/ | bit-exact Python reference model |
| constraints/ | one SDC for the func and shift modes |
| flow/ | floorplan, power grid, scan, placement, cloning, clock tree, routing and view scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own checks, case and feed-point generators |
| tests/ | model tests, the checks' bad-input tests, probe benches, cases |
| signoff/ | sign-off configuration, locked limits, feed points, open items |
| runs/ | run table, run records and layout pictures |

## Tools

The sign-off command `signoff` is a tool the project needs, and only its
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence run on the tools listed in tools/README.rst. OpenROAD, OpenSTA,
Yosys, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT` and the
ihp-sg13g2 platform of OpenROAD-flow-scripts in `$FLOW_HOME` must be
installed.

## Build and test

Test command, which CI runs:

    make ci

It runs the model tests, the sign-off command's lock, design, bench and mutant
checks, the flow from synthesis through placement with the early sign-off run,
and the project's CI checks (floorplan and scan targets, equivalence of the
placed netlist, stage balance, latency probe, reset state, and each check's
bad-input tests).

`make layout` builds the design to GDS in build/drongo_awg/final/,
`make handoff` writes GDS, LEF, Liberty, netlist, SPEF and SDC for chip
integration into build/drongo_awg/handoff/, and `make signoff` runs both, the
whole sign-off and the project's checks of the final layout.

## RTL freeze

The RTL is frozen at commit 73548aa (runs/runs.rst). A later RTL change needs
a reason from a report, a review finding or a failing test.

## Known limits

These were found by the runs or by reading the results, and are left as they
are:

- One mutant survives in control logic (19 of 20 caught): it only adds reads
  of the idle table that no output uses.
- The kit's fast SRAM views are at -55 C, and sign-off pairs them with the
  cells at -40 C.
- The strict antenna deck of the closing notes and the DRC density rules were
  not run; sign-off's antenna check passed with no diode.
- The LEF abstract closes TopMetal1 over the whole die apart from the supply
  pins, and the Liberty views leave out exceptions given with -through or -to.
- The floorplan check reads the routing-layer settings of the placement
  scripts only.
- After rst_dsp_n the register port waits 8 clk_dsp cycles, which assumes that
  clk_dsp runs at least about 4 times as fast as clk_cfg.
- The bench is zero-delay, so a reset edge that reaches an SRAM pin late (DR-16)
  or a clear that meets a sampling edge (DR-18) rests on timing and the
  crossings check, not on simulation.

## Sign-off

`make signoff` from a clean checkout (run r05, commit 0903127, 24 minutes)
gave `SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels,
faults`, and the project's checks of the final layout passed: clock insertion
and skew at every corner and mode, stage balance on the routed design, the
clone list (no register cloned), TopMetal2 spacing, the scan shift through all
eight chains, and the reset state of the final netlist. `signoff run --release` on the
same tree passed too. signoff/pending is empty, so there is no file. The figures are in runs/r04_first_final.rst, and
runs/signoff.csv holds the recorded ones.
