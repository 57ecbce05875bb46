# drongo-awg

drongo-awg is the barrier-bucket waveform synthesizer of an LLRF controller
ASIC. It plays up to four barrier pulses from a 512-entry table into a 16-bit
DAC at 140 MHz, captures the cavity gap voltage in the same bins, and once per
averaging interval corrects the waveform through a 13-tap inverse
cavity-response filter. It is one flat IHP SG13G2 block, `drongo_awg`, with
six SRAM macros: 31,623 synthesized cells, nine of them clock gates, on a die
of 1735.775 x 1084.860 um, and 23 groups of spare cells (437 spares) for
metal-only ECOs.

![Die of release 4.4 with its rows, standard cells, six SRAM macros and pin groups](doc/images/outline.png)

The final layout of release 4.4 (run r22_release), drawn from its final DEF
by `make outline-map` (scripts/outline_map.py).

## Status

| release | commit | record | run | state |
|---|---|---|---|---|
| 4.4 | 2a12769 | the commit after it | r22_release | signed off at 7.143 ns (140 MHz) |
| 4.3 | 4d813a3 | db50625 | r21_release | signed off at 7.143 ns (140 MHz), release 4.2's layout and views |

Release 4.4 marks a pass's swap pending at the edge at which the pass ends,
times the paths from the reset clears into the SRAM pins in the layout and
judges them in a final check, and judges the hold-off delay d in make
signoff (release notes, section Release 4.4). It is a new layout of the whole
flow on release 4.3's outline and pins; no ECO or metal patch is part of it,
and releases 4.2 and 4.3 build from 4d813a3. `make signoff` from a clean
checkout gave SIGNOFF PASS for signoff/drongo_awg.toml, and every project
check and view reading passed (run r22_release). Setup slack is +0.120 ns
against the goal of +0.08 ns, and the routed clk_dsp skew is 0.547 ns against
the target of 0.57 ns. Nothing is pending, so signoff/pending does not exist;
runs/signoff.csv holds the recorded figures of drongo_awg. The
[release notes, section Releases](doc/release_notes.rst#releases) list every
release from 1.0 with its commit and record, and each record gives the
hand-off views' checksums and what sign-off did not check. The
[integration notes, section Known limits](doc/integration.rst#known-limits)
list what is left as it is.

## Targets and results

Every figure is from run r22_release, the layout of release 4.4 at 7.143 ns,
unless the source names another run. Release 4.3's figure (runs r20_release
and r21_release) stands in brackets where it differs; the r22 record compares
the two in full.

| target | specification | measured | source |
|---|---|---|---|
| clk_dsp at slow, 1.08 V, 125 C | 7.143 ns (140 MHz), setup and hold met; goal from release 4.1: setup slack at least +0.08 ns | setup +0.120 ns (a read of capture bank 1), hold +0.069 ns (fast) [+0.116, +0.046] | r22, sign-off |
| SRAM reads | lead plus earliest read register lag at least 0.525 ns (2P), 0.31 ns (1P 512x32), 0.19 ns (1P 512x16), or the read's own floor with 5% of its uncommon clock delay where higher; SRAM clock slew at most 0.07 ns | 0.536 to 0.540 ns (2P), 0.435 and 0.448 ns, 0.416 ns; slew 0.063 ns at most [0.540 to 0.541, 0.451 and 0.473, 0.448; 0.054] | r22, clock check and clock tune |
| reset clears into SRAM pins and clock-gate enables | every path through a register's clear timed, setup at slow and hold at fast met | +0.921 ns setup, +0.896 ns hold, 189 pins [release 4.3's layout: -0.979 ns] | r22, reset clear check |
| clk_cfg, shift mode, port budgets | 33.333 ns, 50 ns; tmr 3.3 ns, cfg 13 ns, scan 10 ns | met in every mode and corner | r22, sign-off |
| marker to DAC | constant, at most 13 cycles | 7, spread 0 | r22, bench |
| update length at 200 kHz | at most 600 cycles | 532 cycles, plus a 47-cycle start at D = 31 | r22, bench |
| DAC gap after fill | 0 cycles | 0 | r22, bench |
| capture read to table write | at most 14 cycles | 7 | r22, check-latency |
| clk_dsp insertion delay | at most 2.7 ns | 1.59 ns slow, 1.01 typ, 0.69 fast [1.63 slow] | r22, clock check |
| clk_dsp skew, flops and SRAM clock pins | at most 0.6 ns; release 4.2's target at most 0.57 ns routed at slow | 0.547 ns slow, 0.352 typ, 0.246 fast [0.550 slow] | r22, clock check |
| DAC output at 7.143 ns | 2.693 ns from the clock pin | +0.532 ns slow | r22, timing classes |
| ADC input | 3.8 ns from the clock pin | setup +1.388 ns slow, hold +0.389 ns fast [+1.468, +0.335] | r22, timing classes |
| outline | 1.6:1; die at most 2,356,000 um2 (the requirements' 53% at first placement is release 3.1's outline); release 4.0's goal at most 1,885,000 um2, planned at 66.4% at the floorplan | 1.600:1; 1,883,073 um2, 66.4% at the floorplan; LEF pins of 3.1 on the same edges in the same order | r22, sign-off, check-floorplan, check-lef-pins |
| stage balance | spread at most a fifth of the period, 1.429 ns | 0.963 ns routed, 1.375 ns placed [0.988 routed] | r22, check-stages |
| static IR drop | at most 3% per rail | 0.051% (0.61 mV), fed at the chip strap crossings [0.057%] | r22, sign-off |
| DRC and LVS | clean | 0 markers, LVS clean | r22, sign-off |
| antennas | no violation; strict run's worst ratio at most 180 of 200 | 0 in sign-off; strict run 175.0 [172.6]; diodes beside the input pins | r22, sign-off, strict run |
| layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | as planned | r22, sign-off, check-floorplan |
| TopMetal2 | none drawn, TM2.bR | 0 shapes | r22, TopMetal2 check |
| size | about 32,000 cells | 31,623 at TAPS = 13, spares not counted [31,660] | r22, size |
| spare cells | 1% to 3% of the function's cells; every row point near a whole group; every cell within 40 um of its group's centre; inputs tied, outputs open, no chain | 437 (1.42%) in 23 groups, with 138 hold cells; worst point 222.0 um from a group's centre (reach 250 um); largest group 32.4 um | r22, spare check |
| equivalence | final netlist equal to the RTL | proven at all 1,417 compare points, scan held off, the 7 register clones merged into their source first | r22, final-checks |
| clone list | clones keep their source's name, loads listed | 7 clones of four bits of the filter's error register [4 of two] | r22, clone check |
| power on the workload | at most 40.5 mW at the typical corner, at 140 MHz (release 2.1 times 140/120, plus 1%) | 39.56 mW [39.43] | r22, sign-off |
| reset hold-off | a transfer acknowledged before rst_dsp_n never executed again | bound 2 Tc + d < 11 T with d = 5.6 ns: clk_cfg at 27.41 MHz or faster at 140 MHz, 8.6% margin at 30 MHz (23.2 MHz and 22.6% at 120 MHz), and at most half the clk_dsp frequency; d judged at most 5.6 ns, measures 2.61 ns [4.27] | interface note; r22, check-reset-holdoff, holdoff-delay |

Sign-off judges the locked limits of signoff/drongo_awg.limits.toml and three
goals of the project in signoff/drongo_awg.toml: power (release 3.0), die area
(release 4.0) and setup slack (release 4.1). The locked clk_dsp period of
8.333 ns is the longest allowed; the SDC and design.json set 7.143 ns, and
sign-off times and runs the workload at that period. The routed skew target,
the SRAM read floors and the SRAM clock slew are judged by the project's
clock check, the reset clears into the SRAM pins by the reset clear check and
d by make holdoff-delay, since sign-off does not measure them.

## Build and test

With the tools below installed, this is the test command, which CI runs:

    make ci

It took 10.4 minutes on a fresh clone of 2a12769, beside make signoff (run
r22_release). It runs the
tool check, the model tests, the sign-off command's lock, design, bench,
mutant and coverage checks, the flow through placement with the early
sign-off run, and the project's CI checks: floorplan, scan, spares,
equivalence of the placed netlist, stage balance, the latency, reset state,
hold-off and STATUS clear probes, the resets test at both clk_cfg periods with
seven register banks that it must fail, the marker run with a corrector and
two register banks that it must fail, and every check's bad-input tests.

    make signoff

rebuilds the block from a clean checkout and judges it: synthesis, layout, the
hand-off views, the whole sign-off beside the project's checks of the final
layout (the strict antenna run, the spare check and the reset clear check
among them), then the stage balance, the reset state, the clock picture, the
timing classes, the hold-off delay against 5.6 ns and a reading of each
hand-off view. It took 53.1 minutes with 8 threads a stage, with make ci and
`signoff run --release` (16.1 minutes) beside it on the same machine (run
r22_release).

| make target | what it does |
|---|---|
| `layout` | the block to GDS in build/drongo_awg/final/, with the layout, clock gate, outline and spare pictures; its clock tune, after the detailed route, sets the SRAM and read register branches on the extracted wires (`clock-tune` stops there) |
| `handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration, in build/drongo_awg/handoff/ |
| `eco-trial` | a metal-only trial on the routed database in ECO_START_DB |
| `eco-changes` | what an ECO changed against ECO_BASE_DEF; fails on a kept clock net |
| `timing-classes` | the failing endpoints of a routed layout (or, with SLACK_LIMIT, the near ones) by path class |
| `clock-map`, `outline-map` | the clock arrival of every sink; the picture above |
| `area-budget` | the final layout's cells by kind, for the specification's area budget |

## Tools

The sign-off command `signoff` is a tool the project needs, and only its
SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and
the equivalence check are the tools that tools/README.rst names, with their
versions and the steps each runs. Each of the following must be installed,
with its command on the PATH:

| tool or package | commands and modules | used by |
|---|---|---|
| synthesis, layout, simulation and equivalence tools (tools/README.rst) | their commands, listed in tools/required.txt | every stage, the project's checks |
| sign-off command | `signoff` | `make signoff`, `make ci` |
| OpenROAD with OpenSTA | `openroad`, `sta` | pictures, extraction, clock check, reading the hand-off constraints, sign-off |
| KLayout, built with Python | `klayout` and its `pya` module | GDS, strict antenna run, sign-off DRC |
| Yosys with ABC | `yosys`, `yosys-abc` | sign-off logic and mutant checks |
| Verilator, GNU make 4.4 or newer, a C and a C++ compiler | `verilator`, `make`, `cc`, `c++` | sign-off bench runs, the Makefile |
| Magic and Netgen | `magic`, `netgen` | sign-off LVS |
| Python 3 with pytest and the klayout package | `python3`, modules `pytest` and `klayout.db` | model tests, the project's checks and their bad-input tests |
| the Python in `$PYTHON_EXE` (python3 when unset), with the klayout package | modules `klayout.db` and `klayout.lay` | TopMetal2 check, GDS reading, the clock gate and outline pictures |

The IHP SG13G2 kit in `$PDK_ROOT` and the ihp-sg13g2 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` must be installed as well. The two
Python packages come from PyPI (`python3 -m pip install pytest klayout`).
`make check-tools` looks up every command and imports every module in the
table. `make signoff` and `make ci` run it before their first stage, so a
missing one stops the run at its start with its name.

## Where things are

| folder | contents |
|---|---|
| doc/ | [specification](doc/specification.rst) with the floorplan and clocking, [interface note](doc/interface.rst), [integration notes](doc/integration.rst) for the chip team, [release notes](doc/release_notes.rst), [design review](doc/design_review.rst), the outline picture |
| rtl/ | SystemVerilog, one module per file; frozen at 73548aa, each later change and its reason in the release notes |
| tb/ | self-checking top-level testbench with its own reference model |
| model/ | bit-exact Python reference model |
| constraints/ | one SDC for the func and shift modes |
| flow/ | floorplan, power grid, scan, placement, cloning, spare cells, clock tree, clock tune, routing, ECO queries and view scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| scripts/ | the project's own checks, pictures, case and feed-point generators |
| tests/ | model tests, the checks' bad-input tests, probe benches, cases |
| signoff/ | sign-off configuration, locked limits, feed points, and signoff/pending when a miss is open |
| runs/ | the [run table and record index](runs/runs.rst), one record for each run that decided something, layout pictures |
