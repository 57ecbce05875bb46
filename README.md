# drongo-awg

drongo-awg is the barrier-bucket waveform synthesizer of an LLRF controller ASIC.
It plays up to four barrier pulses from a 512-entry table into a 16-bit DAC at
120 MHz, captures the cavity gap voltage in the same bins, and once per
averaging interval corrects the waveform through a 13-tap inverse
cavity-response filter. It is one flat IHP SG13G2 block, `drongo_awg`, with six
SRAM macros: 30,175 synthesized cells, nine of them clock gates, on a die of
1941.41 x 1213.38 um. Release 1.2 adds 9 cells to that layout by an ECO.

![final layout of release 1.2, run r08_release](runs/images/r08_release.png)

**Status: release 1.2, commit f513bff, signed off.** `make signoff` from a
clean checkout of that commit rebuilt release 1.1 byte for byte, applied the
ECO of release 1.2 to its routed database, and gave SIGNOFF PASS for both
sign-off configurations (signoff/drongo_awg.toml for 1.1,
signoff/drongo_awg_eco1.toml for the ECO); every project check and view
reading of both layouts passed, and `signoff run --release` passed for both on
the same tree (run r08_release). Nothing is pending. doc/release_notes.rst
says what each release contains, and each release record lists the hand-off
views with their checksums and what sign-off did not check.

| release | commit | what it is | record |
|---|---|---|---|
| 1.0 | 4d17b9f | first release, no clock gate, 50.1 mW | runs/r06_release.rst |
| 1.1 | b94450b | nine clock gates, same function, outline and pins, 36.7 mW | runs/r07_release.rst |
| 1.2 | f513bff | ECO on 1.1's routed database: the two unused SRAM reads stopped, 34.8 mW | runs/r08_release.rst |

Each release rebuilds from its commit with `make signoff`.

## Targets and results

Each figure comes from run r08_release (runs/r08_release.rst), the ECO layout
of release 1.2, unless the last column names another run. The ECO kept every
figure of release 1.1 (run r07_release) but those in the last four rows.

| target | specification | measured | source |
|---|---|---|---|
| clk_dsp at slow, 1.08 V, 125 C | 8.333 ns, setup and hold met | setup slack +0.794 ns, hold slack +0.062 ns (fast) | sign-off |
| clk_cfg and shift mode | 33.333 ns, 50 ns | met in every mode and corner | sign-off |
| marker to DAC | constant, at most 13 cycles | 7, spread 0 | bench |
| update length at 200 kHz | at most 600 cycles | 532 cycles, plus a 47-cycle start at D = 31 | bench |
| DAC gap after fill | 0 cycles | 0 | bench |
| capture read to table write | at most 14 cycles | 7 | check-latency |
| clk_dsp insertion delay | at most 2.7 ns | 1.59 ns slow, 1.02 typ, 0.69 fast | clock check |
| clk_dsp skew, flops and SRAM clock pins | at most 0.6 ns | 0.46 ns slow | clock check |
| outline | 1.6:1, 53% at first placement; die at most 2,356,000 um2; pins and outline of release 1.0 | 1.600:1, 53.0% at the floorplan (r04), 54.8% final; 2,355,668 um2; LEF pins and outline equal to 1.0's | sign-off, check-lef-pins |
| stage balance | spread at most 1.667 ns | 0.789 ns routed | check-stages |
| static IR drop | at most 3% per rail | 0.04% (0.51 mV), fed at the chip strap crossings | sign-off |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off |
| antennas | no violation | 0 in sign-off; strict deck 0 over the limits, worst ratio 198.5 of 200 (a net the ECO did not touch; 157.4 at most on the ECO's cells) | sign-off, strict run |
| TopMetal2 | none drawn, TM2.bR | 0 shapes | TopMetal2 check |
| size | about 32,000 cells | 30,175 at TAPS = 13 | size |
| equivalence | final netlist equal to the RTL; function of release 1.0 kept (release 1.1) | release 1.1: proven at all 1,417 compare points against the RTL, and at all 1,390 against release 1.0's RTL, scan held off (run r07_release and r08_release's rebuild of 1.1) | final-checks |
| clone list | clones keep their source's name, loads listed | no register met the clone rule, none cloned | clone check |
| power on the workload | at most 35.7 mW at the typical corner (goal of release 1.2; 42.6 mW for 1.1) | 34.8 mW (release 1.1: 36.7 mW, run r07_release; 1.0: 50.1 mW) | sign-off |
| ECO on release 1.1's database | ports, pins, pin order, outline, clock tree and placement of 1.1 kept; at most 12 cells added | all kept; 9 cells added, none removed, resized or moved | sign-off frozen |
| ECO function | patched RTL equal to the ECO netlist; outputs of 1.1 in every cycle | proven at all 1,417 compare points; the patched bench passes on it and fails on 1.1's RTL | final-checks, bench |
| reset hold-off | a transfer acknowledged before rst_dsp_n never executed again | bound 2 Tc + d < 11 T: clk_dsp at most 5.17 times clk_cfg, 22.6% margin at 120 and 30 MHz | interface note, check-reset-holdoff |

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface note, design review, integration notes |
| rtl/ | SystemVerilog, one module per file (release 1.1) |
| eco/ | the ECO of release 1.2 as patches of the RTL and the testbench |
| tb/ | self-checking top-level testbench with its own reference model |
| model/ | bit-exact Python reference model |
| constraints/ | one SDC for the func and shift modes |
| flow/ | floorplan, power grid, scan, placement, cloning, clock tree, routing, ECO and view scripts |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own checks, case and feed-point generators |
| tests/ | model tests, the checks' bad-input tests, probe benches, cases |
| signoff/ | sign-off configuration, locked limits, feed points, open items |
| runs/ | run table, run records and layout pictures |

## Tools

The sign-off command `signoff` is a tool the project needs, and only its
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence run on the tools listed in tools/README.rst. Each of the following
must be installed, with its command on the PATH:

| tool or package | commands and modules | used by |
|---|---|---|
| synthesis, layout, simulation and equivalence tools (tools/README.rst) | their commands, listed in tools/required.txt | every stage, the project's checks |
| sign-off command | `signoff` | `make signoff`, `make ci` |
| OpenROAD with OpenSTA | `openroad`, `sta` | pictures, extraction, clock check, sign-off |
| KLayout, built with Python | `klayout` and its `pya` module | GDS, strict antenna run, sign-off DRC |
| Yosys with ABC | `yosys`, `yosys-abc` | sign-off logic and mutant checks |
| Verilator, GNU make 4.4 or newer, a C and a C++ compiler | `verilator`, `make`, `cc`, `c++` | sign-off bench runs, the Makefile |
| Magic and Netgen | `magic`, `netgen` | sign-off LVS |
| Python 3 with pytest and the klayout package | `python3`, modules `pytest` and `klayout.db` | model tests, the project's checks and their bad-input tests |
| the Python in `$PYTHON_EXE` (python3 when unset), with the klayout package | modules `klayout.db` and `klayout.lay` | TopMetal2 check, GDS reading, the clock gate picture |

The IHP SG13G2 kit in `$PDK_ROOT` and the ihp-sg13g2 platform of
OpenROAD-flow-scripts in `$FLOW_HOME` must be installed as well. The two
Python packages come from PyPI (`python3 -m pip install pytest klayout`).
`make check-tools` looks up every command and imports every module in the
table. `make signoff` and `make ci` run it before their first stage, so a
missing one stops the run at its start with its name.

## Build and test

Test command, which CI runs:

    make ci

It runs the model tests, the sign-off command's lock, design, bench and mutant
checks for release 1.1 and for the ECO's patched copy, the flow from synthesis
through placement with the early sign-off run, and the project's CI checks
(floorplan and scan targets, equivalence of the placed netlist, stage balance,
latency probe, reset state, the reset hold-off probe, a bench run in the
four-state simulator, and each check's bad-input tests, those of the tool
check and of the ECO's change list and patch step among them).

`make layout` builds release 1.1 to GDS in build/drongo_awg/final/, and
`make eco-layout` applies the ECO of release 1.2 to that routed database in
build/drongo_awg_eco1/final/ (flow/eco.tcl, with eco/ applied to a copy of the
RTL and testbench in build/drongo_awg_eco1/src/ for the proofs and gate-level
runs). `make handoff` writes GDS, LEF, Liberty, netlist, SPEF and SDC for chip
integration into build/drongo_awg_eco1/handoff/ (release 1.2) and
build/drongo_awg/handoff/ (release 1.1), and `make signoff` runs both, the
whole sign-off of both configurations, the project's checks of both final
layouts (the strict antenna run among them) and a reading of each hand-off
view. doc/integration.rst is written for the chip team. The synthesis, layout,
simulation and equivalence steps run on the tools that tools/README.rst
names.

## RTL freeze

The RTL is frozen at commit 73548aa (runs/runs.rst). A later RTL change needs
a reason from a report, a review finding or a failing test. Release 1.1
changed it for the clock gates, from release 1.0's power report, and for
review finding CG-02 (doc/design_review.rst).

## Known limits

These were found by the runs or by reading the results, and are left as they
are:

- The kit's fast SRAM views are at -55 C, and sign-off pairs them with the
  cells at -40 C.
- The kit's DRC density rules were not run: the block holds no fill, and
  density is judged at the chip after fill.
- The worst antenna ratio of the strict antenna run is 198.5 against the
  limit of 200 (Metal3, run r07_release; 199.5 at release 1.0). The router's
  own antenna check reads such nets below its repair margin, so they get no
  diode, and a layout change could tip one over; the strict run then fails make
  signoff.
- Equivalence. Sign-off's register-by-register rtl check leaves 392 of its
  12,635 compare points (u_corrector.stage3_delta and the logic behind it) on
  20,000 random cycles. The project's own proof covers that logic: the final
  netlist is proven equal to the RTL at every output and at every input pin of
  the SRAM macros and clock gates (1,417 points), with registers matched by
  function. Both proofs hold scan_en and test_mode at 0, so the scan path rests
  on the scan shift simulation; the SRAMs are compared at their pins only; and
  with two clocks neither proof judges glitches on clocks and resets or the
  crossings, which sign-off's crossings check covers by structure.
- The LEF abstract closes TopMetal1 over the whole die apart from the supply
  pins. The Liberty views leave out exceptions given with -through or -to, and
  the hand-off SDC's port budgets refer to a register clock pin, so it serves
  the gate netlist only (integration notes, section Views).
- The floorplan check reads the routing-layer settings of the placement
  scripts only.
- After rst_dsp_n the register port waits 8 clk_dsp cycles, which holds while
  clk_dsp runs at most 5.17 times as fast as clk_cfg (clk_cfg down to 23.2 MHz
  at 120 MHz, interface note, section Resets). The probe of that bound
  (make check-reset-holdoff) is zero-delay and shows a fault only beyond a
  ratio of about 6.
- The bench is zero-delay, so a reset edge that reaches an SRAM pin late (DR-16)
  or a clear that meets a sampling edge (DR-18) rests on timing and the
  crossings check, not on simulation.
- Release 1.2's change lives in eco/ as patches, not in rtl/ and tb/, which
  stay at release 1.1 so that make rebuilds its database. A later RTL change
  must start from the patched copy. The ECO's detailed route moved six
  untouched nets to clear its first shorts, a clock leaf net among them; the
  clock check found insertion and skew unchanged.
- In release 1.2 the read rank keeps the last live table word between pulses,
  and the stage 3 adders keep toggling on it: 0.24 mW of the 1.93 mW saved
  went back there.

## Sign-off

`make signoff` from a clean checkout runs synthesis, layout, the ECO, the
hand-off views, the whole sign-off of both configurations, the project's
checks of both final layouts and the readings of the views. The ECO's
configuration, signoff/drongo_awg_eco1.toml, includes the same locked limits,
freezes release 1.1's ports, pins, pin order, outline, clock tree and
placement, and has its own goals (at most 35.7 mW and 12 cells added).
runs/r08_release.rst records that run for release 1.2 and `signoff run
--release` of both configurations on the same tree, with the view checksums
and what sign-off did not check; runs/r07_release.rst and r06_release.rst do
the same for releases 1.1 and 1.0. signoff/pending is empty, so there is no
file, and runs/signoff.csv holds the recorded figures of both
configurations.
