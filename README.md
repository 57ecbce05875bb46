# drongo-awg

drongo-awg is the barrier-bucket waveform synthesizer of an LLRF controller ASIC.
It plays up to four barrier pulses from a 512-entry table into a 16-bit DAC at
140 MHz, captures the cavity gap voltage in the same bins, and once per
averaging interval corrects the waveform through a 13-tap inverse
cavity-response filter. It is one flat IHP SG13G2 block, `drongo_awg`, with six
SRAM macros: 31,660 synthesized cells, nine of them clock gates, on a die of
1735.775 x 1084.860 um, and 23 groups of spare cells (437 spares) for
metal-only ECOs. Release 3.0 is a 140 MHz speed grade of release 2.1's
function, with the SRAM clocks and read registers clocked for it. Release 3.1
is the same layout, verified with every testbench run at 140 MHz. Release 4.0
is release 3.1's design in a compact outline, 20% smaller, with the floorplan
designed again from the data flow: the same function, clocks, constraints,
port budgets and pin order, and a target memory moved to a west column.
Release 4.1 is release 4.0 with the SRAM clocks and read register clocks built
as designed branches, so that every SRAM read meets a floor on its clock lead
plus lag and the block has +0.14 ns of setup slack at 140 MHz. Release 4.2
sets those branches again on their routed, extracted wires, which takes the
clk_dsp skew from 0.598 ns to 0.550 ns against the 0.6 ns limit.

![final layout of release 4.2, run r20_release](runs/images/r20_release.png)

**Status: release 4.2, commit d6737b9, signed off at 7.143 ns.** `make
signoff` from a clean checkout of that commit gave SIGNOFF PASS for
signoff/drongo_awg.toml with setup slack of +0.116 ns against the goal of at
least +0.08 ns, on release 4.1's outline, pins and RTL; the routed clk_dsp
skew is 0.550 ns against the target of 0.57 ns, every project check and view
reading passed, and `signoff run --release` passed on the same tree (run
r20_release). Nothing is pending.
doc/release_notes.rst says what each release contains, and each release record
lists the hand-off views with their checksums and what sign-off did not check.

| release | commit | what it is | record |
|---|---|---|---|
| 1.0 | 4d17b9f | first release, no clock gate, 50.1 mW | runs/r06_release.rst |
| 1.1 | b94450b | nine clock gates, same function, outline and pins, 36.7 mW | runs/r07_release.rst |
| 1.2 | f513bff | ECO on 1.1's routed database: the two unused SRAM reads stopped, 34.8 mW | runs/r08_release.rst |
| 2.0 | 250c6f3 | new base layout: 1.2's function in the RTL, 570 spare cells, strict antenna ratio at most 180, 34.4 mW | runs/r09_release.rst |
| 2.1 | 03fdb65 | metal-only ECO on 2.0's routed database from 11 spares: STATUS[10] drive_clipped and ID version 2, nine masks (Metal1 to Metal5, Via1 to Via4), 34.4 mW | runs/r10_release.rst |
| 3.0 | f6834cc | 140 MHz grade: 2.1's function in the RTL, laid out again at 7.143 ns with SRAM clock leads and lagged read registers, same outline and pins, 39.8 mW at 140 MHz | runs/r13_release.rst |
| 3.1 | 671df07 | 3.0's design and views; testbench and probes at the grade's clocks, reset outcomes from the edges of both clocks, slowest clk_cfg 36.486 ns at 140 MHz | runs/r14_release.rst |
| 4.0 | 679c359 | 3.1's design in a compact outline, target memory in a west column, pins of 3.1 in the same edges and order, 39.5 mW at 140 MHz | runs/r16_release.rst |
| 4.1 | 263157b | 4.0's design, outline and pins with designed SRAM clock and read register branches: every read at its floor on lead plus lag, setup slack +0.14 ns, 39.4 mW at 140 MHz | runs/r18_release.rst |
| 4.2 | d6737b9 | 4.1's design, outline and pins with the branches set on their routed wires: skew 0.550 ns (4.1: 0.598), floors with each read's own variation, branch nets kept by a metal-only ECO, setup slack +0.116 ns, 39.4 mW | runs/r20_release.rst |

Die area of each release: 1.0 to 3.1 share release 1.0's outline, 1941.41 x
1213.38 um (2,355,668 um2); releases 4.0 to 4.2 are 1735.775 x 1084.860 um
(1,883,073 um2).

Each release rebuilds from its commit with `make signoff`. Releases 1.0 to 4.1
need their own commit: their RTL, flow and sign-off configurations (for 3.0
to 4.1 the clock steps, for 3.0 and 3.1 also the outline and pin plan) are
not on main any more. Release 2.0 and 2.1 build from the same commit, 03fdb65: its
rtl/, tb/ and flow give release 2.0's layout, and its eco/ with flow/eco2.tcl
make release 2.1 on it (build/drongo_awg_eco2).

## Targets and results

Each figure comes from run r20_release (runs/r20_release.rst), the layout of
release 4.2 at 7.143 ns. Release 4.1's figure (run r18_release) stands in
brackets where it differs; the release record compares the two in full.

| target | specification | measured | source |
|---|---|---|---|
| clk_dsp at slow, 1.08 V, 125 C | 7.143 ns (140 MHz), setup and hold met; goal from release 4.1: setup slack at least +0.08 ns | setup slack +0.116 ns (a read of capture bank 0), hold slack +0.046 ns (a clk_cfg port in shift mode, fast) [+0.140, +0.064] | sign-off |
| SRAM reads | lead plus earliest read register lag at least 0.525 ns (2P), 0.31 ns (1P 512x32), 0.19 ns (1P 512x16), or the read's own floor with 5% of its uncommon clock delay where higher; SRAM clock slew at most 0.07 ns | 0.540 to 0.541 ns (2P), 0.451 and 0.473 ns, 0.448 ns; slew 0.054 ns at most [0.573 to 0.591 against 0.52, 0.469 and 0.477, 0.501] | clock check, clock tune |
| clk_cfg and shift mode | 33.333 ns, 50 ns | met in every mode and corner | sign-off |
| marker to DAC | constant, at most 13 cycles | 7, spread 0 | bench |
| update length at 200 kHz | at most 600 cycles | 532 cycles, plus a 47-cycle start at D = 31 | bench |
| DAC gap after fill | 0 cycles | 0 | bench |
| capture read to table write | at most 14 cycles | 7 | check-latency |
| clk_dsp insertion delay | at most 2.7 ns | 1.63 ns slow, 1.05 typ, 0.72 fast [1.65 slow] | clock check |
| clk_dsp skew, flops and SRAM clock pins | at most 0.6 ns; release 4.2's target at most 0.57 ns routed at slow | 0.550 ns slow, 0.353 typ, 0.240 fast [0.598 slow]: SRAM read pins 0.31 to 0.38 ns before the register mean, each write pin with its read pin's lead; read registers 0.13 to 0.17 ns after it | clock check |
| DAC output at 7.143 ns | 2.693 ns from the clock pin | +0.532 ns slow [+0.525] | timing classes |
| outline | 1.6:1; die at most 2,356,000 um2 (the requirements' 53% at first placement is release 3.1's outline); release 4.0's goal at most 1,885,000 um2, planned at 66.4% at the floorplan | 1.600:1; 1,883,073 um2, 66.4% at the floorplan; LEF pins of 3.1 on the same edges in the same order | sign-off, check-floorplan, check-lef-pins |
| stage balance | spread at most a fifth of the period, 1.429 ns | 0.988 ns routed [0.968] | check-stages |
| static IR drop | at most 3% per rail | 0.057% (0.69 mV), fed at the chip strap crossings [0.051%] | sign-off |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off |
| antennas | no violation; strict run's worst ratio at most 180 of 200 | 0 in sign-off; strict run 172.6 [173.4]; 108 diodes, all beside input pins | sign-off, strict run |
| TopMetal2 | none drawn, TM2.bR | 0 shapes | TopMetal2 check |
| size | about 32,000 cells | 31,660 at TAPS = 13, spares not counted | size |
| spare cells | 1% to 3% of the function's cells; every row point near a whole group; inputs tied, outputs open, no chain | 437 (1.42%) in 23 groups, with 138 hold cells; worst point 223.8 um from a group's centre (reach 250 um) [222.9 um] | spare check |
| equivalence | final netlist equal to the RTL | proven at all 1,417 compare points, scan held off, the 4 register clones merged into their source first | final-checks |
| clone list | clones keep their source's name, loads listed | 4 clones of two bits of the filter's error register | clone check |
| power on the workload | at most 40.5 mW at the typical corner, at 140 MHz (release 2.1 times 140/120, plus 1%) | 39.43 mW [39.42] | sign-off |
| reset hold-off | a transfer acknowledged before rst_dsp_n never executed again | bound 2 Tc + d < 11 T with d = 5.6 ns: clk_cfg at 27.41 MHz or faster at 140 MHz, 8.6% margin at 30 MHz (23.2 MHz and 22.6% at 120 MHz); d measures 4.27 ns [4.74] | interface note, check-reset-holdoff, holdoff-delay |

## Repository

| folder | contents |
|---|---|
| doc/ | specification, interface note, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench with its own reference model |
| model/ | bit-exact Python reference model |
| constraints/ | one SDC for the func and shift modes |
| flow/ | floorplan, power grid, scan, placement, cloning, spare cells, clock tree, routing, ECO queries and view scripts |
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
| OpenROAD with OpenSTA | `openroad`, `sta` | pictures, extraction, clock check, reading the hand-off constraints, sign-off |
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

It runs the model tests, the sign-off command's lock, design, bench, mutant
and coverage checks, the flow from synthesis through placement with the early
sign-off run, and the project's CI checks (floorplan and scan targets, the
spare cells on the placed design, equivalence of the placed netlist with its
register clones merged, stage balance, latency probe, reset state, the reset
hold-off probe in both of its forms, the STATUS clear probe at three clk_cfg
periods, bench runs in the four-state simulator, the resets test at 7.143 ns
with clk_cfg at 33.333 ns and at 36.486 ns and four register banks that it
must fail, and each check's bad-input tests, those of the tool check, the spare check, the
clone merge, the timing classes, the clock picture, the ECO's change list
and clock-leaf query among them).

`make layout` builds the block to GDS in build/drongo_awg/final/, with the
layout picture and the spare map; its clock tune, after the detailed route,
sets the SRAM and read register branches on the extracted wires (`make
clock-tune` stops there). `make eco-trial` with ECO_START_DB runs a
metal-only trial on a routed database, and `make eco-changes` with
ECO_BASE_DEF lists what an ECO changed and fails on a kept clock net. `make timing-classes` sorts the failing
(or, with SLACK_LIMIT, the near) endpoints of a routed layout by path class,
and `make clock-map` draws the clock arrival of every sink. `make area-budget`
sorts the final layout's cells by kind for the specification's area budget. `make handoff`
writes GDS, LEF, Liberty,
netlist, SPEF and SDC for chip integration into build/drongo_awg/handoff/, and
`make signoff` runs all of it, the whole sign-off, the project's checks of the
final layout (the strict antenna run and the spare check among them) and a
reading of each hand-off view. doc/integration.rst is written for the chip
team. The synthesis, layout, simulation and equivalence steps run on the tools
that tools/README.rst names.

## RTL freeze

The RTL is frozen at commit 73548aa (runs/runs.rst). A later RTL change needs
a reason from a report, a review finding or a failing test. Release 1.1
changed it for the clock gates, from release 1.0's power report, and for
review finding CG-02 (doc/design_review.rst). Release 2.0 changed it for ECO 1
(specification, section ECO 1): the two SRAM enables of release 1.2, taken
into rtl/ and tb/ byte for byte as make patched them at f513bff. Release 3.0
changed it for ECO 2 (specification, section ECO 2): STATUS[10] drive_clipped
and ID version 2 of release 2.1, taken into rtl/ and tb/ byte for byte as make
patched them at 03fdb65 (eco/rtl.patch and eco/tb.patch). The flag is now an
ordinary register, reset by rst_dsp_n and stitched into a scan chain.

## Known limits

These were found by the runs or by reading the results, and are left as they
are:

- The kit's fast SRAM views are at -55 C, and sign-off pairs them with the
  cells at -40 C.
- The kit's DRC density rules were not run: the block holds no fill, and
  density is judged at the chip after fill.
- The antenna margin acts on the nets that the router reads above 176 after
  its first detailed route; the second detailed route cures what it changes
  with bridges and no margin. The strict run fails make signoff above 180.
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
  2Tc + d < 11T (clk_cfg period at most 36.486 ns, 27.41 MHz, at 140 MHz;
  23.2 MHz at 120 MHz; interface note, section Resets), with d = 5.6 ns from
  release 1.1's layout; release 3.0's measures 4.58 ns, release 4.0's
  4.30 ns and release 4.1's 4.74 ns, so the floor is cautious. The probe's delay form passes at the
  bound and fails 1 ps beyond it, but it models d and the lost synchronizer cycle rather than simulating
  the layout, and the testbench, with no delays, shows a hold-off one cycle
  short only at the worst phase at 36.486 ns.
- The testbench's clocks toggle every half period rounded to 1 ps, so its
  runs apply clk_dsp at 7.144 ns and clk_cfg at 33.334 ns (36.486 ns exactly).
  The bench's edge model leaves a reset meeting undecided where the two
  clocks have an edge at one instant, in test mode and where a memory
  transfer may wait on a pass; such a meeting passes with any outcome that
  some row of the interface note allows, and each run counts them (design
  review, RB-02).
- The registers run covers seeds 1 and 2 at both clk_cfg periods in four
  passes of one run, and the two resets runs two passes each, since sign-off
  takes at most twelve runs.
- Skew at 140 MHz is the tight figure: the 0.6 ns limit over all sinks counts
  the longest SRAM lead plus the latest register, and every 2P read needs
  0.525 ns of lead plus lag (its read budget at the SRAM leaf's 0.07 ns clock
  slew, 5% of its uncommon clock delay, the 0.08 ns of the setup goal and
  0.005 ns of routing after the clock tune). Release 4.2 sets the branches on
  the routed, extracted wires, since routing moved release 4.1's read
  registers 0.02 to 0.04 ns later than the global route estimate through the
  layer values of the wire model (run r19, section Drift). Its routed skew is
  0.550 ns against the target of 0.57 ns, which keeps 0.03 ns under the limit
  for a metal-only ECO; an ECO build is held to the limit itself, with the
  floors less 0.005 ns, and must keep the branch and tap nets (design review,
  R42-6). The 2P reads lie 0.015 ns above their floor.
- The clock tune chooses its branch forms on the routed wires of the layout
  it is given, so a change elsewhere in the layout can give other forms with
  the same skew: on trial c2, before review R42-8's fix, moving one cell by
  4.8 um beside capture bank 0 gave leads of 0.380 to 0.388 ns instead of 0.42
  to 0.44 ns and 0.545 ns of routed skew (run r19); the release's own forms
  were not tried under such a move. Lag buffers are judged on estimated wires in the first pass and
  set on extracted ones in the second (R42-10). The final clock check holds
  each kind's floor; a read's own floor, from its uncommon clock delay, is
  held by the tune on the wires before its last routing.
- The worst SRAM clock slew is 0.054 ns against the 0.07 ns that the floors
  assume; the tune keeps no form over it.
- The first global route leaves two gcell edges one track over the adjusted
  capacity of the layer adjustments, with free tracks left; the detailed
  route ends with no violation. Its tightest gcell, over the west part of the
  band, is at 88% of what the detailed router can fill (release 3.1: 76%).
- The bench is zero-delay, so a reset edge that reaches an SRAM pin late (DR-16)
  or a clear that meets a sampling edge (DR-18) rests on timing and the
  crossings check, not on simulation.
- The read rank keeps the last live table word between pulses, and the stage
  3 adders keep toggling on it: 0.24 mW of the 1.93 mW that release 1.2 saved
  went back there.
- Spares: a change bigger than a group takes cells from neighbouring groups,
  whose wires the ECO must time (design review, SP-02). The groups carry no
  antenna diodes, so a metal-only ECO cures antennas with bridges alone.
- STATUS[10] may be set at random by an update over drive entries never
  written since power-up (interface note, Register map). The bench cannot tell
  from the pins whether a set or a clear of a sticky STATUS bit wins in the
  same cycle; the STATUS clear probe (make check-status-clear) does, with
  clk_cfg at five clk_dsp periods, at 33.333 ns and at 36.486 ns, on the RTL
  only, since it watches internal signals to line the two up, and with one
  coincidence per bit and clock pair.
- The clock tree's leaf count moved by up to 300 buffers with the placement
  alone in the trials of run r09_release; the leaf slew aim of 0.12 ns is set
  so that it does not rest on the tool's default.

## Sign-off

`make signoff` from a clean checkout runs synthesis, layout, the hand-off
views, the whole sign-off of signoff/drongo_awg.toml, the project's checks of
the final layout, the clock picture, the timing classes and the readings of
the views. The configuration includes the locked limits, whose clk_dsp period
of 8.333 ns is the longest allowed; the SDC and design.json set 7.143 ns, and
sign-off times and runs the workload at that period. Its goals are the locked
ones and three of the project's: power at most 40.5 mW on the workload at
140 MHz (release 3.0), a die of at most 1,885,000 um2 (release 4.0) and setup
slack of at least +0.08 ns over every mode and corner (release 4.1). The
routed skew target of 0.57 ns (release 4.2), the SRAM read floors and the
SRAM clock slew are the project's clock check's, since sign-off does not
measure them. runs/r20_release.rst records that run for release 4.2 and
`signoff run --release` on the same tree, with the view checksums and what
sign-off did not check; runs/r06_release.rst to r10_release.rst,
r13_release.rst, r14_release.rst, r16_release.rst and r18_release.rst do the
same for releases 1.0 to 4.1.
signoff/pending is empty, so there is no file, and runs/signoff.csv holds the
recorded figures of drongo_awg.
