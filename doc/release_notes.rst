Release notes
=============

drongo_awg is the barrier-bucket waveform synthesizer of the LLRF controller,
one flat IHP SG13G2 block with six SRAM macros, handed to chip integration as
numbered releases.

Releases
--------

Each release is a commit of the repository and has a release record in runs/,
which holds the make signoff run of that commit, `signoff run --release` on
the same tree, the size and checksum of every hand-off view, and what sign-off
did not check.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it is
     - record
   * - 1.0
     - 4d17b9f
     - first release, no clock gate, 50.1 mW
     - r06_release
   * - 1.1
     - b94450b
     - nine clock gates, same function, outline and pins, 36.7 mW
     - r07_release
   * - 1.2
     - f513bff
     - ECO on 1.1's routed database: the two unused SRAM reads stopped, 34.8
       mW
     - r08_release
   * - 2.0
     - 250c6f3
     - new base layout: 1.2's function in the RTL, 570 spare cells, strict
       antenna ratio at most 180, 34.4 mW
     - r09_release
   * - 2.1
     - 03fdb65
     - metal-only ECO on 2.0's routed database from 11 spares: STATUS[10]
       drive_clipped and ID version 2, nine masks (Metal1 to Metal5, Via1 to
       Via4), 34.4 mW
     - r10_release
   * - 3.0
     - f6834cc
     - 140 MHz grade: 2.1's function in the RTL, laid out again at 7.143 ns
       with SRAM clock leads and lagged read registers, same outline and pins,
       39.8 mW at 140 MHz
     - r13_release
   * - 3.1
     - 671df07
     - 3.0's design and views; testbench and probes at the grade's clocks,
       reset outcomes from the edges of both clocks, slowest clk_cfg 36.486 ns
       at 140 MHz
     - r14_release
   * - 4.0
     - 679c359
     - 3.1's design in a compact outline, target memory in a west column, pins
       of 3.1 in the same edges and order, 39.5 mW at 140 MHz
     - r16_release
   * - 4.1
     - 263157b
     - 4.0's design, outline and pins with designed SRAM clock and read
       register branches: every read at its floor on lead plus lag, setup
       slack +0.14 ns, 39.4 mW at 140 MHz
     - r18_release
   * - 4.2
     - d6737b9
     - 4.1's design, outline and pins with the branches set on their routed
       wires: skew 0.550 ns (4.1: 0.598), floors with each read's own
       variation, branch nets kept by a metal-only ECO, setup slack +0.116 ns,
       39.4 mW
     - r20_release
   * - 4.3
     - 4d813a3
     - 4.2's layout byte for byte and its views' checksums; testbench judges
       STATUS reads met by rst_dsp_n by their row, ECO change report reads
       every route point, short README with a small outline picture
     - r21_release
   * - 4.4
     - 2a12769
     - 4.3's outline and pins, laid out again: a pass's swap marked at the
       pass end, reset clears into the SRAM pins timed and checked, hold-off
       delay judged, spares fixed after the tree
     - r22_release

Releases 1.0 to 3.1 share release 1.0's outline, 1941.41 x 1213.38 um
(2,355,668 um2). Releases 4.0 to 4.4 are 1735.775 x 1084.860 um
(1,883,073 um2).

Each release rebuilds from its commit with `make signoff`. Releases 1.0 to
4.3 need their own commit, since their RTL, flow and sign-off configurations
(for 3.0 to 4.1 the clock steps, for 3.0 and 3.1 also the outline and pin
plan, for 4.2 and 4.3 the corrector and the repair stages' timing of the
reset clears) are no longer on main. Releases 4.2 and 4.3 give one layout
from 4d813a3. Releases 2.0 and 2.1 build from the same commit,
03fdb65: its rtl/, tb/ and flow give release 2.0's layout, and its eco/ with
flow/eco2.tcl makes release 2.1 on it (build/drongo_awg_eco2).

The RTL is frozen at commit 73548aa (run records index, section RTL freeze). A
later RTL change needs a reason from a report, a review finding or a failing
test:

- Release 1.1 changed it for the clock gates, from release 1.0's power report,
  and for review finding CG-02 (design review).
- Release 2.0 changed it for ECO 1 (specification, section ECO 1): the two
  SRAM enables of release 1.2, taken into rtl/ and tb/ byte for byte as make
  patched them at f513bff.
- Release 3.0 changed it for ECO 2 (specification, section ECO 2): STATUS[10]
  drive_clipped and ID version 2 of release 2.1, taken into rtl/ and tb/ byte
  for byte as make patched them at 03fdb65 (eco/rtl.patch and eco/tb.patch).
  The flag is now an ordinary register, reset by rst_dsp_n and stitched into
  a scan chain.
- Release 4.4 changed it for review finding R44-1 (design review): the
  corrector requests a pass's swap from table_final, so the swap is marked
  pending at the edge at which the pass ends.

Release 4.4
-----------

drongo_awg 4.4 is release 4.3's block with one RTL fix, two new checks of the
final layout and a layout built again by the whole flow. The outline,
floorplan, macro places, pins and pin order, power grid, SDC and port budgets
are release 4.3's. The release record (runs/r22_release.rst) names its
commit, the sign-off verdict and the checksums of the hand-off views.

What changed:

- A pass's swap is marked pending at the edge at which the pass ends
  (update_busy falls), where it was marked one edge later. A marker in the
  pass's last table-write cycle W, with a swap already pending from a swap
  command or publish taken before the pass, or from an update that a publish
  queued behind, exchanged the tables and then back again, so the stale
  table played on. A STATUS read at W + 1 showed update_busy 0 and
  swap_pending 0 before the exchange. The interface note now states, in
  section Outcomes where requests meet, the cycle on whose state a marker
  decides and what a marker of cycle W and of W - 1 does.
- The repair stages time the paths from the reset synchronizers through a
  register's clear into the SRAM pins and the clock-gate enables, which
  timing leaves out by default. A final check of make signoff fails on
  negative setup slack at the slow corner or hold slack at the fast corner
  at any such pin. Release 4.3's layout misses at eleven of them, worst
  -0.979 ns at the drive memory's port B enable.
- make signoff fails when the hold-off delay d is over the 5.6 ns with which
  the interface note derives the slowest clk_cfg.
- The spare cells are fixed once the clock tree is built, so that the later
  repairs' legalization cannot spread a group past the spare check's 40 um.
- The placement stage repairs setup on the placed wires, so that the placed
  stage spread of the new netlist stays under its limit (1.375 ns against
  1.429 ns).
- The testbench times 69 publishes against the end of their own pass, with
  markers at W - 1, W and W + 1, STATUS reads around W and a swap command
  that waits behind the pass. Three new mutants run in make ci.
- The documents state the first request after rst_cfg_n, the fastest clk_cfg
  (half the clk_dsp frequency), the memory wait of up to two passes and the
  timing of passes, clears and sticky bits that they left open (design
  review, R44-4).

For integration:

- The LEF has release 4.3's outline and pins. The netlist, the Liberty views,
  the SPEF and the GDS are new; the figures are in the release record.
- clk_cfg must run at most at half the clk_dsp frequency (a period of at
  least 14.286 ns at 140 MHz) and, as before, at 27.41 MHz or faster.
- A memory access can wait up to two corrector passes for its acknowledge
  (about 9 us at 140 MHz).
- A swap command written while a pass runs executes right after the pass
  ends. With a marker in the pass's last table-write cycle it is a second
  exchange, so software that publishes does not command a swap as well.

Nothing is pending.

Release 4.3
-----------

drongo_awg 4.3 is release 4.2's block with a stronger testbench, a fixed ECO
change report and shorter hand-off documents. The RTL, constraints, flow,
settings, floorplan and pins are release 4.2's, the layout rebuilds byte for
byte (final DEF sha256 ca2da3ceb46c683a...), and every hand-off view has
release 4.2's checksum, as the release record (runs/r21_release.rst) shows.
Every figure of release 4.2 stands: setup slack +0.116 ns, hold +0.046 ns,
skew 0.550 ns, 39.43 mW.

What changed:

- The testbench judges every STATUS read that rst_dsp_n meets by its row of
  the interface note (section Outcomes where requests meet), on one side of
  the reset at a time, where it skipped such reads before. The resets test
  sweeps a minimum rst_dsp_n over every clk_dsp cycle of a STATUS read, with
  adc_gap, the commit pending bits, active_table and interval_running set
  before each reset, and reads STATUS first after two minimum resets. The
  model's clear at a reset is now exact. No run was removed and no check
  narrowed, and the workload run is unchanged, so the power figure stands.
  Three register-bank mutants that release 4.2's bench passes, or catches in
  one run by chance, fail the new one and run in make ci.
- The interface note gives the STATUS outcome in each row, bit by bit where
  a bit changes during or just after the reset.
- The ECO change report measures every point of a route path (design review,
  R43-2). No layout of the project holds a path of more than two points, so
  no report changes.
- The README is short and opens with a 30 KB outline picture (make
  outline-map). The release table is above, and the known limits are in the
  integration notes, section Known limits.

For integration: nothing changes. The LEF, netlist, Liberty, SDC, SPEF and GDS
are release 4.2's.

Release 4.2
-----------

drongo_awg 4.2 is release 4.1's block with its SRAM branches and read
register branches set on their routed wires: same RTL, function, testbench,
outline, floorplan, macro places, pins and pin order, power grid, SDC and
port budgets, signed off at 7.143 ns with setup slack of +0.116 ns (goal at
least +0.08 ns) and a routed clk_dsp skew of 0.550 ns (release 4.1: 0.598 ns,
target 0.57 ns, limit 0.6 ns). The release record (runs/r20_release.rst)
names its commit, the sign-off verdict and the checksums of the hand-off
views.

What changed in the layout:

- After the detailed route, a clock tune extracts the routed layout at the
  slow corner and sets the forms of each macro's two branches on those wires
  (sizes, and a lag buffer where sizes miss), for the least skew with every
  read at its floor; only the changed buffers' nets are routed again
  (specification, section Skew margin). Three lag buffers were added.
- The read floors are derived again with each read's own on-chip variation
  and the SRAM clock slew that the leaves hold (0.07 ns at most): 0.525 ns
  (2P), 0.31 ns (1P 512x32) and 0.19 ns (1P 512x16).
- The final clock check fails a slow-corner skew over 0.57 ns and an SRAM
  clock slew over 0.07 ns. A metal-only ECO must keep the branch nets, their
  taps and the tree above its leaves, and the ECO change report fails
  otherwise.

For integration:

- The LEF is unchanged in outline and pins; the chip keeps 4.1's placement
  and wiring.
- The Liberty views change in timing only: the clk_dsp insertion is 1.63 ns
  at most at the slow corner (4.1: 1.65), the register mean 1.46 ns (1.48),
  and the skew over all sinks 0.550 ns (0.598). The DAC data settle by
  2.69 ns after the edge at the clk_dsp pin, as before, with +0.532 ns to
  spare (+0.525); the ADC inputs have +1.468 ns of setup and +0.335 ns of
  hold at the fast corner (+1.478, +0.327).
- Power: 39.43 mW on the workload at the typical corner at 140 MHz (4.1:
  39.42 mW).
- The register port's hold-off delay d measures 4.27 ns on this layout (4.1:
  4.74 ns), under the 5.6 ns of the interface note's bound.

Nothing is pending.

Release 4.1
-----------

drongo_awg 4.1 is release 4.0's block with its SRAM clocks built to a plan:
same RTL, function, testbench, outline, floorplan, macro places, pins and pin
order, power grid, SDC and port budgets, signed off at 7.143 ns with setup
slack of +0.140 ns against the new goal of at least +0.08 ns (release 4.0:
+0.021 ns). The release record (runs/r18_release.rst) names its commit, the
sign-off verdict and the checksums of the hand-off views.

What changed in the layout:

- The SRAM clock pins hang on a branch of their own for each macro, and each
  macro's read registers on a branch of their own, both tapped from the
  register tree and sized so that every read's clock lead plus its read
  registers' lag meets a floor (specification, section SRAM clock branch).
  Port B of each 2P macro has port A's lead.
- The global route stage and the final clock check fail on a read under its
  floor; the stage also on a lead out of range or a skew over 0.58 ns.

For integration:

- The LEF is unchanged in outline and pins (the pin comparison with release
  3.1 passes as for 4.0); the chip keeps 4.0's placement and wiring.
- The Liberty views change in timing only: the clk_dsp insertion is 1.65 ns
  at most at the slow corner (4.0: 1.57), the register mean 1.48 ns (1.40),
  and the skew over all sinks 0.598 ns (0.588). The DAC data settle by
  2.69 ns after the edge at the clk_dsp pin, as before, with +0.525 ns to
  spare (+0.608); the ADC inputs have +1.478 ns of setup and +0.327 ns of
  hold at the fast corner (+1.361, +0.365). The tmr_* and register port
  budgets are against the mean clock arrival, as before.
- Power: 39.42 mW on the workload at the typical corner at 140 MHz (4.0:
  39.52 mW).
- The register port's hold-off delay d measures 4.74 ns on this layout (4.0:
  4.30 ns), under the 5.6 ns that the interface note's bound assumes, so the
  slowest clk_cfg stays 36.486 ns at 140 MHz.

Nothing is pending.

Release 4.0
-----------

drongo_awg 4.0 is release 3.1's block in a compact outline: 1735.775 x 1084.860
um (1,883,073 um2), 20% smaller than 3.1's 1941.41 x 1213.38 um. The RTL, the
function, the testbench, the clocks, modes and constraints, the port budgets
and the pin names, edges and order are 3.1's, signed off at 7.143 ns. The
release record (runs/r16_release.rst) names its commit, the sign-off verdict
and the checksums of the hand-off views.

What changed in the layout:

- The die has 275 rows instead of 309 and starts at 66.4% utilization instead
  of 53% (specification, section Compact outline). The south row holds the two
  capture banks, and the target memory stands in a west column over the clock
  corner, its pins facing the logic band.
- The SRAM clock leads and read register lags are found again on the new tree,
  with a leaf for each SRAM clock pin, and set again on the global routes. Read
  registers that placement put far from their SRAM pins are moved back.
- 23 groups of spare cells (437 spares) cover the smaller band with the same
  250 um reach; release 3.1 had 30 groups.

For integration:

- The chip places the block again: the outline is new, and the pins keep their
  edges and order at new positions. The clock, reset and scan pins on the south
  edge and the converter pins on the east edge keep their coordinates along
  the edge; the register port pins on the west edge move down by 232.26 um and
  the timing receiver pins on the north edge move west by 209.28 um. The east
  and north pins follow the new die edges.
- Timing: setup +0.021 ns and hold +0.059 ns, insertion 1.57 ns at most at
  the slow corner, skew 0.59 ns over all sinks. The DAC data settle 2.69 ns
  after the edge at the clk_dsp pin, as before.
- Power: 39.52 mW on the workload at the typical corner at 140 MHz (goal at
  most 40.5 mW); 21 VDD and 22 VSS TopMetal1 straps at the same pitch, fed at
  215 crossings with the chip's TopMetal2 straps.
- The register port's hold-off delay d measures 4.30 ns on this layout, under
  the 5.6 ns that the interface note's bound assumes, so the slowest clk_cfg
  stays 36.486 ns at 140 MHz.

Nothing is pending.

Release 3.1
-----------

drongo_awg 3.1 is release 3.0's design with a new testbench and new probes.
The RTL, the constraints, the flow and its settings are 3.0's, and the layout
rebuilds byte for byte, so every hand-off view of 3.0 stands (checksums in
runs/r13_release.rst and runs/r14_release.rst) and the chip team changes
nothing.

What changed in verification:

- The testbench runs every test at the grade's 140 MHz, the reset tests
  included, with clk_cfg at 33.333 ns and at 36.486 ns, the slowest that the
  hold-off allows at 140 MHz. It tells the outcome of every transfer met by a
  reset from the edges of both clocks, and checks it exactly where the
  interface note gives it (section Outcomes where requests meet).
- The hold-off probe now models the fixed delay d and the synchronizer's lost
  cycle, and fails 1 ps beyond the bound 2Tc + d < 11T, so the bound is seen
  in simulation.
- The STATUS clear probe runs at the grade's clocks as well.

For integration, one figure is sharper: with clk_dsp at 140 MHz the clk_cfg
period must be at most 36.486 ns (27.41 MHz), which the interface note now
gives in ns. At the nominal 30 MHz the margin is 8.6%, as in 3.0.

Nothing is pending.

Release 3.0
-----------

drongo_awg 3.0 is a 140 MHz speed grade of release 2.1. Its layout is signed
off with clk_dsp at 7.143 ns at the slow corner (1.08 V, 125 C), in release
1.0's outline, pins and pin order, so it drops into the chip's floorplan in
place of 2.1. The function is 2.1's in every cycle, and every latency at the
ports is unchanged. The release record (runs/r13_release.rst) names its commit,
the sign-off verdict and the checksums of the hand-off views.

For integration:

- The grade: every setup check holds at 7.143 ns, and at any longer clk_dsp
  period too, since the port budgets are in ns from the clock pin or the
  register mean. Hold, insertion and skew do not depend on the period. The
  DAC data settle 2.69 ns after the edge at the clk_dsp pin (7.143 - 4.2 -
  0.25); the ADC budget is 3.8 ns as before.
- The clk_cfg floor: the register port's hold-off after rst_dsp_n holds while
  2Tc + d < 11T, so clk_cfg must run at 27.41 MHz or faster with clk_dsp at
  140 MHz (23.2 MHz at 120 MHz). At the nominal 30 MHz the margin is 8.6%.
- Power: 39.83 mW on the workload at the typical corner at 140 MHz (goal at
  most 40.5 mW, release 2.1's 34.38 mW times 140/120 plus 1%), of it 15.58 mW
  in the SRAMs and 5.63 mW in the clock tree.
- Clock: insertion 1.73 ns at most at the slow corner, skew 0.56 ns over all
  sinks. The SRAM clock pins lead the register mean by 0.36 to 0.42 ns and
  the SRAM read registers lag it by up to 0.14 ns; the margin of the 2P SRAM
  reads (+0.056 ns) is the block's worst setup slack.
- STATUS[10] (drive_clipped) is now in scan chain 5 and reset by rst_dsp_n like
  every other register, so after a chain load its value is known. The chains
  are 526 and 527 flops long.
- The outline, pins, pin order and LEF pins are 1.0's; GDS, netlist, Liberty,
  SPEF and SDC are new. 31,660 synthesized cells and 570 free spare cells in
  30 groups.

For software, nothing changes against 2.1: the ID reads version 2, and
STATUS[10] behaves as described for 2.1 below.

Nothing was pending. The locked bench's resets runs were signed off at
8.333 ns: at 7.143 ns the bench took the completion of a read met by rst_dsp_n
for a replay (design review, SG-09), and make ci kept that run as a listed
miss. Release 3.1 closes this.

Release 2.1
-----------

drongo_awg 2.1 lets software see that the correction has driven the drive
accumulator into its limit. It is release 2.0's layout with a metal-only ECO:
11 of the spare cells are wired in, no cell is added or moved, and only
Metal1 to Metal5 and Via1 to Via4 change. The workload takes 34.38 mW at the
typical corner (34.37 in 2.0). The release record (runs/r10_release.rst) names
its commit, the sign-off verdicts and the checksums of the hand-off views.

For software:

- STATUS (0x003) bit 10, drive_clipped: set when an update pass clips a drive
  entry at the 24-bit limit of the drive accumulator; sticky; cleared by
  writing 1 to bit 10, and a clip in the same cycle wins; 0 after rst_dsp_n.
  A publish pass never sets it. An update over drive entries not written
  since power-up may set it at random, so write the drive entries in use, or
  clear the bit after the first update.
- ID (0x000) bits [15:8] read 2. A block that reads 1 there is release 1.0 to
  2.0, and its STATUS[10] reads 0.
- Every other register, the DAC, capture and table results are those of 2.0
  in every cycle.

For the chip: the outline, pins, pin order and LEF are those of 2.0 and 1.0.
The GDS, netlist, Liberty models and SPEF change with the new wires, and
setup slack at the slow corner is +1.120 ns (+1.132 in 2.0). The new register
is outside the scan chains and clocked in shift (integration notes, section
Scan and test mode).

Nothing is pending and no check failed.

Release 2.0
-----------

drongo_awg 2.0 is a new base layout: release 1.2's function in the RTL, 30
groups of spare cells for metal-only ECOs, and a margin on the strict antenna
run. Every output and SRAM enable is that of release 1.2 in every cycle, and
the outline, pins and pin order are those of 1.0. The workload takes 34.4 mW
at the typical corner (goal: at most 35.2 mW, release 1.2 plus 1%). The
release record (runs/r09_release.rst) names its commit, the sign-off verdict
and the checksums of the hand-off views.

Changes against 1.2:

- rtl/ and tb/ hold release 1.2's two enable rules, byte for byte as make
  patched them at f513bff; the block is synthesized and laid out again, with
  30,317 cells at TAPS = 13;
- 570 spare cells in 30 groups (inverters, buffers, NAND2, NOR2, AND2, OR4,
  XOR2, MUX2, scan flops, a clock gate and tie cells in each), every input tied
  low, outputs open, flops with a tied clock and a held reset, in no scan
  chain; every point of the rows lies within 250 um of a group, and they add
  0.13 uW of leakage;
- antenna repair again on the detailed routes at a 12% margin: the strict
  antenna run's worst ratio is 174.7 of 200 (198.5 in 1.2);
- setup slack +1.132 ns at the slow corner and hold slack +0.067 ns at the
  fast corner (+0.794 and +0.062 ns); clk_dsp insertion 1.73 ns and skew 0.47
  ns (1.59 and 0.46 ns), from a tree whose leaves aim at 0.12 ns of slew;
- make signoff runs one configuration again, and the project's spare check
  runs in make ci and make signoff.

For the chip: the LEF's pins and outline are those of 1.0 to 1.2. The GDS,
netlist, Liberty models and SPEF change with the new layout, and the netlist
holds the spares (integration notes, section Spare cells).

Nothing is pending and no check failed. The known limits of 1.2 stand but
the strict antenna ratio.

Release 1.2
-----------

drongo_awg 1.2 is release 1.1's routed layout with one ECO: the two SRAM reads
that no output used are stopped. The active playback table is read only for a
valid sample with a nonzero amplitude, and only an update reads the target
memory, not a publish. Every output (DAC, capture, register port) is that of
1.1 in every cycle, and the outline, pins, pin order, clock tree and the place
of every cell of 1.1 are kept. The workload takes 34.8 mW at the typical
corner against 36.7 mW (goal: at most 35.7 mW). The release record
(runs/r08_release.rst) names its commit, the sign-off verdicts of both
configurations and the checksums of the hand-off views.

Changes against 1.1:

- 9 cells added (five OR4, an AND2, a buffer and two muxes), and one input of
  the target enable's OR gate moved from issue_fresh to read_enable, by
  flow/eco.tcl on 1.1's routed database; nothing is synthesized or laid out
  again, and no flop is added;
- rtl/ and tb/ stay at 1.1; eco/rtl.patch and eco/tb.patch carry the change,
  make applies them to a copy, and the ECO has its own sign-off configuration
  (signoff/drongo_awg_eco1.toml) beside 1.1's;
- the hold-off after rst_dsp_n is derived edge by edge (interface note,
  section Resets): it holds while clk_dsp is at most 5.17 times as fast as
  clk_cfg, 22.6% of margin at 120 and 30 MHz, and a probe testbench checks it
  at every cycle of a transfer; the RTL is unchanged there.

For the chip: the LEF's pins and outline are those of 1.0 and 1.1. The GDS,
netlist, Liberty models and SPEF change with the 9 cells. The enable timing of
the two tables changes inside the block only.

Nothing is pending and no check failed. The known limits of 1.1 stand, with
the strict antenna run's worst ratio still 198.5 against 200, on a net that
the ECO did not touch.

Release 1.1
-----------

drongo_awg 1.1 is release 1.0 with clock gating: the same function at every
output and SRAM pin, cycle for cycle, the same outline, macro places, pins and
pin order, and 36.7 mW on the workload at the typical corner against 50.1 mW
(goal: at most 42.6 mW). The release record (runs/r07_release.rst) names its
commit, the sign-off verdicts and the checksums of the hand-off views.

Changes against 1.0:

- nine clock gates, one for each register group that holds its value: the
  register bank's transfer, read data, settings, pulse and tap shadows, the
  scheduler's active settings and positions, and the filter's taps and
  wrap-around store (1,472 flops). Each is the kit's sg13g2_slgcp_1 behind
  rtl/clock_gate.sv, with scan_en on its test enable, placed at the centre of
  its registers, with the tree built through it;
- 30,175 synthesized cells at TAPS = 13 (31,478), since the gated groups need
  no hold multiplexers;
- clk_dsp insertion delay 1.59 ns and skew 0.46 ns at the slow corner (1.31 and
  0.38 ns), within the 2.7 and 0.6 ns limits;
- the pins are placed from release 1.0's pin plan and the outline's row count
  is set, and make signoff compares the hand-off LEF's outline and pins with
  1.0's;
- make signoff proves the final netlist equal to the RTL, lists what sign-off
  did not check in the release record, and checks every tool and Python module
  before its first stage.

For the chip: the LEF's pins and outline are those of 1.0. scan_en also opens
the clock gates, so it must stay at 0 in functional use, as before. The
Liberty models and SPEF change with the layout.

Nothing is pending and no check failed. The known limits of 1.0 stand, with
the worst ratio of the strict antenna run now 198.5 against 200.

Release 1.0
-----------

drongo_awg 1.0 is the barrier-bucket waveform synthesizer as one flat IHP
SG13G2 block at 120 MHz: 31,478 synthesized cells and six SRAM macros on a die
of 1941.41 x 1213.38 um. The release record (runs/r06_release.rst) names its
commit, the sign-off verdicts and the checksums of the hand-off views.

It contains:

- the RTL, frozen since commit 73548aa, with its specification, interface note
  and review table;
- the self-checking testbench with its reference model, which also checks
  every SRAM enable against the specification;
- one SDC for the functional and shift modes, and the flow from RTL to GDS;
- the hand-off views: GDS, LEF with the antenna figures of every signal pin,
  Liberty and SPEF for the slow, typical and fast corners, the gate netlist
  and the SDC of each mode, each read once as the chip reads it;
- the integration notes.

Against the layout of run r05, every input now has an antenna diode beside its
pin, the final layout is extracted as sign-off extracts it, and the hand-off SDC
and timing models refer the port budgets to the register that sign-off finds at
mean clock arrival.

Nothing is pending and no check failed. These stay open as known limits:

- the fast corner pairs cells at -40 C with the kit's SRAM views at -55 C;
- the kit's density rules were not run, since the block holds no fill;
- the worst ratio of the strict antenna run is 199.5 against a limit of 200;
- the Liberty models leave out -through and -to exceptions, and the hand-off
  SDC's port budgets refer to a register inside the block, so a top that
  times the block through the models restates them;
- the register port waits 8 clk_dsp cycles after rst_dsp_n, which assumes
  clk_dsp at least about 4 times clk_cfg (corrected in release 1.2: at most
  5.17 times);
- the RTL reads the active playback table with no pulse live, and a publish
  reads the target memory without using it (stopped in release 1.2).
