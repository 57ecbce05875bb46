Design review
=============

The architecture plan was read against the requirements by engineers who had
no part in it. They were given only the requirements and the plan, and their
job was to break it. They worked concrete cases through the plan step by step,
recomputed its budgets, and reported only the faults that they could show with
a failing case. A second reading of the same plan added five cases, DR-14 to
DR-18. Each fix below is now in the specification or the interface note.

The last column names what covers each case: a run of the top-level testbench
(specification, section Verification plan), one of our own checks by its make
target, or a check of the sign-off command. The twelve bench runs pass in
Verilator and in the four-state simulator, and the CI checks and the final
checks pass on the layout of run r06_release. Rows that only the whole
sign-off covers name its check, and its verdict stands in the run records.
Where part of a case is not run, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - After power-up the drive memory and the active table hold random words.
       Only the corrector wrote the drive, and only the end of an update caused
       a swap. A waveform loaded into the idle table was overwritten by random
       drive plus correction at the first update, and did not play with the
       loop off.
     - serious
     - The port reads and writes DRIVE and TARGET between passes and the idle
       table outside a pass. A publish command builds the idle table from the
       drive with all errors at 0, and a swap command hands a loaded table to
       playback at the next marker. Pulses stay disabled after rst_dsp_n until
       enabled and committed.
     - bench run bringup
   * - DR-02
     - k = 0, and a marker arrives 100 cycles after the one that ended the
       interval, while the update still holds the completed bank. Capture could
       neither take that bank nor reuse its own, whose crossed bins had not been
       cleared, so their mean doubled in the next interval.
     - serious
     - Overrun: STATUS.overrun is set, capture stops and no update is made for
       the interval that ended. Its bank is cleared in a separate pass after
       the running pass, and the next interval starts at the first marker after
       both banks are clear.
     - bench runs overrun, registers (an overrun against a publish) and
       groups (loop_enable cleared while crossings are in flight)
   * - DR-03
     - A POSITION write executed on the DSP side, then rst_cfg_n cut the
       transfer before cfg_ack. A marker stepped the position, and the request
       that the master still held executed again. The barrier moved back one
       increment, and a repeated STATUS clear lost an event.
     - serious
     - A transfer cut by rst_cfg_n is dropped. It has executed once or not at
       all, and the block does not replay it. A transfer that meets rst_dsp_n
       before it executes runs after that reset, on the reset state.
     - bench run resets (rst_cfg_n in each cycle of a read and of a
       write, rst_dsp_n in each cycle of a write, and a write raised during
       rst_dsp_n)
   * - DR-04
     - Either reset stopped both sides, so a 1 us configuration reset removed
       the barriers for 120 samples and left the bins of that turn short.
     - serious
     - rst_cfg_n resets only the register port. The DSP side keeps playing,
       capturing and correcting on its committed settings.
     - bench run resets (every DAC sample compared with the model across
       each rst_cfg_n)
   * - DR-05
     - At 200 kHz, with a window across the turn start and a marker two cycles
       after the wrap, bin 5 is read again two cycles after its first crossing,
       in the cycle of its own write on port B. The 2P macro has no collision
       logic, and forwarding between neighbouring accesses only misses it. A
       compare on the bin alone also forwards across a bank switch.
     - serious
     - Each capture read is compared on bank and address with all writes in
       flight, the write cycle included, and takes the newest sum.
     - bench run marker (bins read again 2 to 12 cycles after their
       crossing, in one bank and across a bank switch)
   * - DR-06
     - Two captured pulses sharing the window [0, 64) at k = 0 put two samples
       into each bin per turn, so the loop settled at half the target. An
       invalid ADC sample at a crossing added 0 and gave a full-size drive
       step.
     - serious
     - Each pulse has a capture flag, and captured windows must be disjoint. A
       bin that gets more than 2^k samples fails the count test of DR-14 and
       is not corrected. A crossing with adc_valid low adds the last valid
       sample and sets STATUS.adc_gap.
     - bench runs adcgap (gaps at crossings, away from them and at
       random) and marker (bins crossed more than 2^k times). Two captured
       pulses on one window are not run as such.
   * - DR-07
     - A DAC-to-ADC loop delay of 12 cycles is 10 bins at 200 kHz. The bins at
       a window's start captured the voltage from before the pulse, their error
       did not fall, and the drive ramped to saturation. At 20 kHz the same delay
       is one bin, so no fixed filter centre absorbs it.
     - serious
     - LOOP_DELAY (0 to 31 cycles) delays the tag stream that capture pairs
       with the ADC. The update starts D + 16 cycles after the interval ends
       and still fits 600 cycles at D = 31 and TAPS = 16.
     - bench run workload (D = 31, 532 update cycles at TAPS = 13), and
       arith, marker and adcgap with D drawn from 0 to 31. TAPS = 16 is not
       run.
   * - DR-08
     - The first playback cut had a round-and-saturate stage of 2.3 to 3.5 ns
       and front-end stages of 2.4 and 3.5 ns beside multiplier stages of about
       6.2 ns at the slow corner. That is a spread of 3.9 ns against the
       1.667 ns allowed.
     - serious
     - The front end is one stage. Interpolation and amplitude are cut into
       three stages at carry-save boundaries, with the rounding constant as an
       array row and saturation beside the final adder. Each counted stage is
       designed for 4.8 to 6.3 ns.
     - check-stages on the placed design (CI) and on the routed design
       (make signoff)
   * - DR-09
     - Halos of 40 um on both faces of a face-to-face macro pair filled a
       channel of 60 to 80 um. The nearest legal site for A_DOUT[16] of a 2P
       macro was 324 um from its pin, against 0.7 ns left after the 6.7 ns
       read.
     - serious
     - Macros stand in a north and a south row with their pins toward the
       logic band. Pin-edge halos are 10 to 15 um with a band of rows under
       each pin edge. Each SRAM output bit goes straight to a register of
       its bit there, and the ping-pong mux moves to the next stage.
     - check-floorplan (macro rows, pin faces, halos) in CI; slack
       (whole sign-off, see runs/)
   * - DR-10
     - The SRAM read budget took 0.15 ns of flop setup. The scan flop needs
       0.32 to 0.36 ns at the slow corner, which leaves 0.71 ns, or 0.45 ns
       with a 2:1 mux in front.
     - minor
     - Budget restated with the Liberty setup (specification, section
       Clocking). No mux stands in front of a read register.
     - slack (whole sign-off, see runs/)
   * - DR-11
     - A die of 1960 x 1225 um, read as the core, gives 50.3% utilization, not
       53%.
     - minor
     - The die and its 20 um core margin are both given (specification,
       section Floorplan).
     - check-floorplan (die aspect, core margin, utilization) in CI
   * - DR-12
     - Taps, gain and k written through the port landed in the middle of an
       update or an interval, one cycle uncertain after the synchronizer.
       Changing k mid-interval made the interval length and the divisor
       disagree.
     - minor
     - Settings are shadows, applied in commit groups at fixed latch points:
       the pulse group at a marker, the filter group at the start of a pass,
       the capture group at the start of an interval.
     - bench runs registers (filter group pending until a pass, capture
       group until an interval) and groups (INTERVAL and LOOP_DELAY written
       mid-interval without a commit)
   * - DR-13
     - A cfg_ack already in the clk_cfg synchronizer can still appear after
       rst_dsp_n asserts, and the plan did not say what it means.
     - minor
     - The interface note states that such an acknowledge reports a transfer
       completed before that reset. Its read data is intact (DR-18).
     - bench run resets (rst_dsp_n meeting a write in each cycle,
       acknowledge already on its way included)
   * - DR-14
     - Pulse 0 uses entries 0 to 63 and pulse 1 entries 64 to 127, both
       captured and disjoint. Stacking moves pulse 0 over the first 16 bins of
       pulse 1, and the lower pulse wins, so bins 64 to 79 get no sample. Their
       mean is 0 and their error equals the target. With a target of 8000,
       gain 0.25 and a unity filter, the drive rises 2000 LSB per interval and
       reaches full scale in under 17 intervals (85 us at 200 kHz, k = 0).
       When pulse 0 moves on, pulse 1 plays those bins at full scale. A
       disabled pulse or a cleared capture flag does the same.
     - serious
     - The capture word holds a 9-bit sample count beside the 22-bit sum, and
       k is limited to 0 to 8. The error is forced to 0 wherever the count is
       not 2^k, so a bin without a full set of samples is not corrected.
     - bench run arith (pulse 0 stepped over the first 16 bins of pulse 1
       at k = 0, then pulse 1 disabled and the capture flag of pulse 0
       cleared while the loop runs. Bins 64 to 79 keep their loaded drive,
       and every other entry matches the model. Also captured windows moving
       over bins at k = 2)
   * - DR-15
     - A turn of 600.4 cycles (199.87 kHz) gives three turns of 600 cycles in
       five. A captured 64-bin pulse at position 448/512 ends at the marker. In
       a 600-cycle turn the last phase is 599/600.4 x 512 = 510.8, pulse bin
       62, and the marker then resets the phase, so bin 63 is not crossed. With
       the plan's divisor its mean was 0.4 of the true voltage, and the loop
       settled at 2.5 times the target. A pulse that spans the marker also
       skips or repeats bins when its position steps there. Tests with 600
       cycles in each turn pass.
     - serious
     - The count of DR-14 settles it. A bin skipped at a marker realignment
       gets fewer than 2^k samples and is left uncorrected for that interval
       instead of being under-read. An extra sample at the marker was not
       added, because it needs a second write into the capture pipeline in the
       marker cycle, and the count already stops the wrong correction. The
       consequence is that such a bin's drive is frozen for as long as the
       skip repeats, and its voltage is not regulated. With k >= 1 at 600.4
       cycles per turn that is each interval, so captured windows should end
       clear of the turn start.
     - bench run marker (turns of 600.4 cycles on average, with markers 600
       and 601 cycles apart and a captured pulse at 448/512 ending at the
       marker. Its last bin is corrected after the 601-cycle turns alone at
       k = 0 and never at k = 1, each bin checked against the model. Also
       turns of 301 to 314 cycles with a captured pulse stepped at each
       marker)
   * - DR-16
     - An update writes drive entry 195 when rst_dsp_n falls just before a
       clk_dsp edge. Address and control flops clear at once, so the address
       pins move from 195 toward 0 at the edge while the write enable may be
       high, and the write can land in another entry. A moving address during
       a read is also outside the macro's specification. SRAM contents are
       promised to survive, so software reloads nothing. Zero-delay simulation
       shows a clean reset, and static timing does not time an asynchronous
       assertion at the SRAM pins.
     - serious
     - Both resets are synchronized on assertion as well as on release, so SRAM
       pins change on paths from clock edges, which the layout's repair and
       the reset clear check time with the clear arcs.
       Flops that feed SRAM pins carry no reset where an enable that the reset
       clears qualifies them.
     - bench run resets (rst_dsp_n at its minimum length at five points of
       an update pass, from the start delay to the last table write, with
       each table being written in turn. Every drive entry and every entry of
       that table is read back with no reload and must hold its value from
       before the pass or from the pass); slack and crossings (whole
       sign-off, see runs/). The simulation is zero-delay, so a reset edge
       that reaches the SRAM pins late is covered by timing alone.
   * - DR-17
     - Pulses 0 and 1 bound a bucket and both move by the same increment each
       turn. Software stops them with two INCREMENT writes, and a marker
       between the writes stops pulse 0 one turn before pulse 1. The bucket
       width then stays wrong for good. Rewriting the positions races in the
       same way, and a tap set can be split across an update. The plan also
       left open whether latching the pulse settings reloads the position.
     - serious
     - Pulse settings and taps are staged as shadows and applied as complete
       groups at their latch point after a COMMAND commit write. POSITION p is
       loaded only if it was written since the last pulse commit, and otherwise
       goes on stepping.
     - bench runs groups (INCREMENT 0 and INCREMENT 1 written with a marker
       between them and committed once, so both pulses stop at the same
       marker. POSITION 0 loaded alone while pulse 1 steps on. Half a tap set
       written before an interval-ending marker and half after its pass has
       started, without a commit) and registers (POSITION written without a
       commit, a commit written twice)
   * - DR-18
     - The DSP side completes a read, holds the read data and raises its
       acknowledge. The first clk_cfg synchronizer stage has taken the
       acknowledge when rst_dsp_n clears the held data, so cfg_ack appears as
       specified but cfg_rdata is 0, or a mixture if the clear meets the
       sampling edge. In the other direction rst_cfg_n clears the held address
       and write data while the synchronized request is still high on the DSP
       side, which then writes a wrong value or register. Zero-delay
       simulation does not show the mixed words.
     - serious
     - Address, write data and read data are held in registers without reset.
       They are loaded only when a transfer starts (address, write data) or
       completes (read data), and held until the other side's handshake has
       cleared.
     - bench run resets (rst_dsp_n at its minimum length in each clk_dsp
       cycle of a GAIN read and of a DRIVE read. An acknowledge already on its
       way carries the data read before the reset, and a replay the reset
       state. rst_cfg_n in each cycle of a GAIN and a POSITION write, with
       every setting register read back after each); crossings (whole
       sign-off, see runs/). Mixed words from a clear that meets a sampling
       edge cannot show in zero-delay simulation.

The reviewers also recomputed and found sound: at most one crossing per cycle
below 234 kHz (tmr_freq < 2^23), the update length of about 560 cycles at
TAPS = 16, the filter's feed order giving y[0] to y[511] in sequence, the DAC
budget of 3.88 ns against an estimated path of 3.4 ns, the hold padding at the
ADC inputs at both corners, the pin counts per edge, the row area left after the
macros, and a fanout-8 clock tree of four levels for about 4,000 sinks.

A later change to the architecture gets the same review before it is built,
and its cases are added to this table.

Clock gating, release 1.1
-------------------------

The plan of the clock gates (specification, section Clock gating) was read
against the requirements by a reviewer who had no part in it, given the
requirements, the specification and the interface note. The reviewer worked
mode changes and resets, the gating checks at the slow and fast corners, scan
shift through gated flops, the enables' timing at 120 MHz, the function behind
each gate and the power derivation through the plan and the RTL of the change,
and read the layout of a trial run. Four cases failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CG-01
     - The clock gate wrapper instantiates the kit's sg13g2_slgcp_1, but the
       project's own RTL runs in the four-state simulator (bench, latency
       probe, reset state and their cases) read only the SRAM models, the RTL
       and the bench. Each stopped at elaboration with no module named
       sg13g2_slgcp_1, so make ci failed. Sign-off's bench builds cell models
       from the Liberty and passed.
     - serious
     - The RTL runs read the kit's cell models as the netlist runs do.
     - make ci (check-bench, check-latency, check-reset, check-cases)
   * - CG-02
     - Five groups were gated by exactly their single load condition
       (transfer_start, apply, marker, tap_load, wrap_shift), so the same
       condition inside each block could never hold a value. Nine branch arms
       could not be reached (branch coverage fell from 99.4% to 96.6%), and
       synthesis built a hold multiplexer for every flop behind them, about
       1,270 cells that change no output.
     - minor
     - The condition is gone from those five groups; their registers load at
       every edge that passes the gate and keep their resets. The settings,
       pulse and tap shadows keep their address decode, and read_data its
       choice of source. 30,175 cells at TAPS = 13.
     - coverage (sign-off), the bench runs, and final-checks: release
       function, which proves the final netlist equal to release 1.0's RTL
       and fails on a netlist with the transfer gate held open
   * - CG-03
     - The plan's enable timing was wrong in three places. It put the gate's
       lead over the registers at 0.3 to 0.5 ns, where the trial layout had
       0.52 to 0.79 ns at the slow corner. It promised over 6 ns of setup to
       spare, where the worst GATE path had 3.06 ns. And it said that the
       GATE checks are not active in shift mode, although the cell's setup and
       hold arcs carry no condition on SCE.
     - minor
     - The specification derives the lead from the cell's CLK to GCLK delay
       and the subtree, budgets the enable's setup from the period, and says
       that the GATE checks hold in both modes.
     - slack (sign-off, every mode and corner)
   * - CG-04
     - The clock tree section still gave release 1.0's insertion delay. The
       gates raise the register mean at the slow corner from 1.267 to about
       1.64 ns in the trial, so the DAC budget keeps about 1.1 ns of its
       allowance for insertion, not 1.5 ns.
     - note
     - The clock tree figures follow the release run.
     - final check clock (make signoff)

The reviewer also worked these cases and found them sound: reset asserted with
a gate open or closed, the first cycles after release (every enable comes from
registers that the reset clears, and the start-up hold-off keeps the transfer
gate shut for 8 cycles), rst_cfg_n alone in mid-transfer, the registers without
a reset, which hold what they held in release 1.0; the gate clocked earlier
than the enables' registers at the fast corner (hold requirement at most 0.09
ns); every gated flop clocked in shift (SCE holds the latch at 1) and no
glitch at the change from shift to capture; enables from one to eight gate
levels, none from a port, from clk_cfg or from a first synchronizer stage; each
enable exactly the union of its group's load conditions; and the power
arithmetic, with 753 transfers (about 1% of the workload's cycles) and the
wrap-around store enabled 3% of the time.

ECO 1, release 1.2
------------------

The plan of the ECO (specification, sections Memory enables and ECO 1) was
reviewed by a reviewer with no part in it, given the requirements and the plan.
The reviewer ran the unchanged release 1.1 testbench on release 1.1's RTL and on
the patched RTL side by side in the four-state simulator, comparing dac_data,
dac_valid, cfg_ack and cfg_rdata at every edge (all twelve runs, six more seeds
and a case with a pulse of amplitude 0 overlapping another), then did the same
on the synthesized patched netlist and on the routed ECO netlist, with no
difference. Timing at the new enable pins was read with the project's script.
No fault changes an output or breaks an SRAM rule; the findings are in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ECO-01
     - The expected power split the live reads between the tables by their
       release 1.1 active shares, where the patched RTL's workload run enables
       table 0 in 0.538 of the cycles and table 1 in 0.518, not 0.573 and
       0.482. It priced each removed read at the whole energy per enabled
       cycle, writes and all, and said the pulses cover 43% of a turn, where
       they cover 4 x 75 of 600 cycles.
     - minor
     - The estimate takes the measured enable counts and prices only the
       removed reads (30.0 and 29.5 pJ): about 34.6 mW.
     - power (sign-off, ECO configuration) and the run record's table
   * - ECO-02
     - The plan said that stage1_valid follows the ADC's sample valid. It is
       u_phase's input_valid, low only in the first cycle after reset, so ADC
       gaps never lower live_sample.
     - note
     - The plan gives stage1_valid's meaning. The function is unchanged, and
       dac_valid stays high through ADC gaps in both releases.
     - bench run adcgap on the patched RTL and netlists
   * - ECO-03
     - The plan said each mux takes the net that carries active_table into the
       old enable's gate. For table 0 that net already had 8 loads, and the
       first ECO layout put a ninth on it: rebuffer2526/Y broke the fanout
       limit of 8 in the flow's limits report.
     - major
     - flow/eco.tcl takes each new input from the nearest net of the right
       polarity that carries its register and has a load to spare, and stops if
       any net that gained a load is over 8.
     - electrical (sign-off, ECO configuration); the script's own stop
   * - ECO-04
     - The plan said every other net is held. The holds cover only the antenna
       repair; the detailed route moved six untouched nets to clear its shorts,
       one of them a clock leaf net (clknet_leaf_38__00278_).
     - minor
     - The plan says so, and the change list names the nets that the router
       moved on its own and which of them carry a clock.
     - eco_changes.txt; final check clock on the ECO layout
   * - ECO-05
     - The plan said the stage 3 and 4 arrays stop toggling while no table is
       read. The rows from read_fraction, which follows pulse 3's phase, keep
       toggling.
     - note
     - The plan says which rows hold.
     - none needed; the saving is left out of the estimate
   * - ECO-06
     - The plan said the buffer drives live_sample over about 0.5 mm. The
       AND2 drives 0.7 mm (88 fF, 0.46 ns slew at the slow corner) to the
       buffer, which drives about 0.23 mm to each mux.
     - note
     - The plan gives the lengths. The path keeps 4.57 ns of setup slack.
     - slack and electrical (sign-off, ECO configuration)

The reviewer also worked these cases and found them sound: a pulse starting in
the first cycle of its window, a pulse ending, back-to-back pulses and a pulse
of amplitude 0 (live_sample and the SRAM rank register the same sample); the
table swap at a marker, whose sample reads the new table; a TABLE transfer's
execute cycle with and without a live sample, where table_port_rdata takes the
idle table's read register before any live read can reach it; rst_dsp_n, during
which no table is enabled, and the power-up X in the read rank, which reaches
the DAC only multiplied by an amplitude of 0; a publish after an update and an
update after a publish (pass_publish is loaded on the edge that starts the
feed, so read_enable is issue_fresh & !pass_publish exactly); TARGET transfers
that waited on a pass; scan shift and capture, where SRAM enables were never
gated by scan_en; the gate-level function of the ECO, traced in the routed
netlist; and the power arithmetic's other figures.

Spare cells and antenna margin, release 2.0
-------------------------------------------

The plan of the spare cells and of the antenna margin (specification, sections
Spare cells and Antennas) was reviewed by a reviewer with no part in it, given
the requirements and the plan. The reviewer worked the cases on a development
layout of release 2.0 (run dev20, before the hold and setup margins of the
release run), copied the routed database and timed each trial on it: ECO 1
redone from spares only and routed, a spare flop hung on a clock leaf, an
inverted select, the groups in the most crowded region wired and routed, the
groups beside the SRAM pins, the spare flops at the clock tree build, and the
spares' leakage. The figures below are from that layout, not from the release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-01
     - An ECO could not lift a spare's input: the flow sets dont_touch on the
       hold nets too, and nearest_spare cleared it on the cell alone, so the
       first disconnect stopped with ODB-0372.
     - major
     - nearest_spare clears dont_touch on the spare and on its hold nets, and
       the plan says so.
     - check-timing-case with tests/cases/timing_taken_spare.tcl (make ci):
       takes a spare flop through the queries and lifts its clock pin
   * - SP-02
     - ECO 1 needs five OR4 gates and a group has two, so the change spread
       over six groups, and three new wires were longer than 2D (438, 443 and
       643 um routed). Timing was met: A_MEN setup at the slow corner 2.47,
       2.05 and 2.80 ns, hold at the fast corner 0.59, 0.51 and 0.44 ns.
     - minor
     - The plan says that a change bigger than a group takes cells from its
       neighbours and that the reach bounds a one-group change only.
     - the reviewer's routed trial; an ECO times its own wires
   * - SP-03
     - A metal-only ECO has no antenna cure with a margin: release 1.2's
       script repaired with diodes, which are new cells, and the groups hold
       no diodes.
     - major
     - The plan's ECO section: bridges only, at the 12% margin, on the
       touched nets, no cell added, and the strict run on the ECO's GDS.
     - the next ECO's sign-off (base_layers frozen) and strict run
   * - SP-04
     - The spare flop rule named the nearest leaf with room, and 217 of the
       634 clk_dsp leaves lie behind clock gates; near group 19 the nearest
       leaves are gated.
     - minor
     - The rule names ungated leaves, unless the register belongs to the
       gate's group. Release 2.1 added the query (ungated_leaf in
       flow/eco_queries.tcl).
     - tests/test_eco.py with tests/cases/eco_clock_leaf.tcl (make ci), whose
       nearest leaf is gated
   * - SP-05
     - The plan said the south groups sit 121 um from the SRAM pin edges;
       that was half the pitch. The group rows sit 106 to 136 um from the pin
       edges, and cells lie up to 31 um from their group's centre, so a row
       point can be 257 um from a cell of its nearest group.
     - minor
     - The plan gives the measured pin distances and defines the reach to the
       group's centre, with the cells within 40 um of it (spare check).
     - spare check (centre distance and spread)
   * - SP-06
     - The plan did not list the hold nets of lifted pins among the nets an
       ECO routes again; their old wires still land on the pins.
     - note
     - The plan's ECO section lists them.
     - the next ECO's route and DRC
   * - SP-07
     - The spare clock gates count as sequential, so the flow leaves them free
       like the flops (660 of 750 cells under dont_touch); the plan said only
       the flops.
     - note
     - The plan says so.
     - the reviewer's database read
   * - SP-08
     - The plan gave no leakage figure, and the README still gave release
       1.2's goal.
     - note
     - The plan gives sign-off's leakage of the 750 cells (0.13 uW), and the
       README the goal of 35.2 mW.
     - power (sign-off)
   * - SP-09
     - The margin's factor range comes from the nets the router listed, and
       the second detailed route's own bridges have no margin.
     - minor
     - The strict antenna run now fails above the specification's 180, not
       only above the kit's 200.
     - final check strict antenna (make signoff), with its target cases in
       tests/test_final_checks.py
   * - SP-10
     - 108 spare cells, 13 flops among them, moved up to 7.6 um after
       placement; none was resized, none reached a clock or scan net.
     - note
     - none needed; the spare check bounds the spread
     - spare check
   * - SP-11
     - The development layout's fast-corner hold was -0.012 ns in the flow's
       final timing, on scan_out[7].
     - note
     - The hold margin rose to 0.10 ns; the release layout holds +0.053 ns
       there.
     - final timing and slack (sign-off)

The reviewer also measured and found sound: an inverted select served without
a new cell (either polarity of the active_table tree feeds the mux) or with the
group's inverter for 0.053 ns of setup; groups 16 and 17, beside the most
crowded part of the global route (75% at 835 to 864 um, 590 to 619 um), wired
over 9.7 and 6.4 mm with no overflow and no routing or antenna violation; a
spare flop on a 5-sink clock leaf 69 um away, which moved that leaf's
arrivals by 0.063 ns at the slow corner and kept 0.240 ns of hold at the fast
corner on a direct path from its neighbour; no spare flop among the 3,690
clk_dsp sinks or the scan enable's 3,775 loads; the row coverage, whose worst
point lay 225.6 um from a group's centre; and the antenna margin's
arithmetic. The strict antenna run, sign-off on the trial and the hold-net
short of SP-06 were not run.

ECO 2, release 2.1
------------------

The plan of release 2.1 (specification, sections ECO 2 and Spare cells, and
the interface note, section Register map) was reviewed by a reviewer with no
part in it, together with the RTL patch, the ECO stage and its tap query, on
the development layout of the ECO built from release 2.0's routed database.
That layout was rebuilt early in the review: the read terms that the plan
first gated with exec_write low alone (EC2-01) are gated with register_read
in the layout reviewed. Every figure below is from that layout.

The reviewer ran:

- an SMT proof (z3, bit vectors) of the next-state functions of the flag and
  of read_data[8], [9] and [10], read from the ECO netlist through the
  Liberty functions back to register outputs, against the patched RTL's
  equations, and of the three clip tap nets against the 24-bit overflow. The
  proof fails as it should on two wrong equations (a flag without its clear,
  a flag set in a publish pass).
- the unchanged testbench on the patched RTL in the four-state simulator
  (bringup, arith, overrun and registers with seed 1, resets with seeds 1 and
  2), with a monitor of the reviewer's that checks the flag in every cycle
  against its equation, forces an overflow at entry 511 of update and publish
  passes, sets the flag before every fall of rst_dsp_n, and sets up the
  flag, exec_wdata[10] and a clip around the bench's STATUS writes. The
  unchanged bench fails on the ID version and on STATUS[10], as expected. After
  the ID check fails, its model keeps TAPS at 12, so its DAC compares in the
  registers run are not meaningful. Only the monitor's checks count here.
- OpenSTA on the ECO's DEF and the extracted SPEF of each corner, in both
  modes, loaded as scripts/eco_pin_slack.tcl loads them, and the same on
  release 2.0's database for the stage 4 endpoints.
- queries of the netlists and DEF for the reset tree, the clock leaves, the
  scan chain list and the routed wire of each touched net.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC2-01
     - The plan as first read gated id_read and status_read with exec_write
       low alone. With exec_address 0x000, memory_step 2, busy and exec_write
       low, read_load is high, and the ECO's read_data[8] loads 0 where the RTL
       loads the memory word. STATUS gives the same case for bit 10. The state
       cannot be reached, because exec_address holds the memory read's address
       through memory_step 1 and 2. A proof of the first version's equations
       passes with that invariant and fails without it, as a
       register-by-register equivalence proof would.
     - major
     - Gate both terms with register_read (execute, a read, no memory
       address). This is the plan now, and the proof of read_data[8], [9] and
       [10] passes without the invariant.
     - the reviewer's proof; sign-off's equivalence on the ECO layout
   * - EC2-02
     - The plan, its scan note and the integration notes say that the flag
       keeps its value in shift. It does not. Its clock is an ungated clk_dsp
       leaf, which runs in shift, SCE is held low, and none of the 70 register outputs in its next state's cone is
       scan_en or test_mode. Each shift clock loads clip_set, or the held
       value unless cleared, from whatever the chains pass through
       stage3_output, pass_publish, drive_read_data and stage3_delta. From
       random register contents the next state sets the flag in 6.3% of
       states and clears it in none of 65,536, so after a 526-cycle load the
       flag is practically always 1. Shift-mode timing agrees: it times the D
       path (setup 47.4 ns at the fast corner). The integration notes also
       still say that shift reaches every flop.
     - minor
     - Either wire SCE to the nearest scan_en leaf net with room and SCD to
       the flop's own Q, which holds it in shift with no new cell, or write in
       the scan notes and the integration notes that drive_clipped
       (spare_g13_flop_1) is outside the chains and loads its functional next
       state in every shift clock, so ATPG must model it as a non-scan
       register that is clocked in shift.
     - the reviewer's random evaluation; with the hold wiring, a shift run of
       the final netlist that sets the flag, loads a chain and reads STATUS
   * - EC2-03
     - The plan says that the worst setup slack of the block stays release
       2.0's. On the development layout the worst setup path at the slow corner
       now ends at read_data[9] D with 1.119 ns (the flow's final timing),
       not at release 2.0's worst (1.132 ns, u_capture.bank_read_data). That
       path lost 0.58 ns (1.702 ns in release 2.0 by the plan's table, 1.120
       ns in the reviewer's run) to the or4 and about 390 um more wire to and
       from group 12, where the old D net was 13 um. The slack table is
       stale: read_data[8] setup 1.378 ns against 1.622 in the plan, read_data[9] 1.120 against
       1.132, read_data[10] 1.180 against 1.149, and the flag 2.038 against
       2.027. The hold figures agree within 5 ps.
     - minor
     - The plan gives the slacks of the final ECO layout and names read_data[9]
       as the block's worst setup endpoint. No repair is needed.
     - timing and slack (sign-off) on the ECO layout
   * - EC2-04
     - The plan's wire figures are stale. The longest rerouted net is net2915
       (the exec_wdata[10] carrier, 583 um routed), not the id_address tap
       (_01697_, 452 um). The set path gained more wire than the 25 um
       stated: the clip tap net8834 grew from 216 to 341 um and pass_write
       (_27547_) from 16 to 163 um. That cost stage4_drive[0] 0.135 ns of setup
       at the slow corner (2.031 to 1.896 ns). The stage's worst endpoint,
       stage4_sample[13] at 1.362 ns, is unchanged.
     - note
     - The plan gives the routed lengths and the stage 4 slack of the final ECO
       layout.
     - check-stages on the ECO layout (not run)
   * - EC2-05
     - The plan says that no new path comes from a synchronizer. The clear
       path (status_clear) and both read terms (register_read) start at
       u_register_bank.u_request_sync.settled, which is a leaf of the flag's
       and read_data's next states. These are ordinary single-clock paths
       from the synchronizer's last stage, like release 2.0's execute, and no
       crossing is added.
     - note
     - The plan says that they start at the request synchronizer's output
       stage.
     - the reviewer's cone query; crossings (sign-off)
   * - EC2-06
     - The clip tap rests on 8,192 random patterns, which cannot tell the
       overflow from a net that differs only where a long carry decides it.
       Take the overflow computed without the carry from bits [11:0], which
       is the upper block's overflow for a carry-in of 0 in a carry-select
       adder. It differs from the overflow on none of the query's own
       patterns (seed 1), so it would be listed as a clip tap. Its true rate
       of difference is 1.6e-4, and 8,192 random patterns miss it with
       probability 0.26 (0.97 without the carry from bits [7:0]). On this
       layout the three clip nets are exact, but on another build the ECO
       could take such a net, and only the ECO's equivalence check would
       catch it.
     - minor
     - After the random screen, prove each listed net against its function
       (an SMT proof took under a second for each net here) and fail on anything
       short of a proof. Or add patterns at the overflow boundary with long
       carry chains.
     - a netlist case in tests/cases with a carry-less overflow net, which the
       query must reject
   * - EC2-07
     - The plan says that the flag's ungated clock "comes no later" than the
       read clock gate's leaf and so leaves the flop's clock-to-output and
       the mux as hold margin. An earlier launch takes hold margin away. At
       the fast corner the flag's CLK sees the edge at 0.646 ns and
       read_data[10]'s CLK at 0.716 ns, and the hold slack is 0.338 ns.
     - note
     - The plan gives the two arrivals and the slack.
     - timing and slack (sign-off) at the fast corner

The reviewer also worked these cases and found them sound:

- Clip at entry 511. The flag is set on the edge that ends the clip cycle,
  the edge at which stage4_write rises, and the drive memory writes entry 511
  on the next edge. In the netlist, clip_set takes stage4_write's own D net
  and the drive macro's B_MEN and B_WEN depend on stage4_write alone from the
  corrector. No index bit is in the flag's cone. The simulation forced two
  such clips, and each of the 1,407 clips of the bringup and arith runs was
  followed by the drive write of the same entry with the flag set.
- STATUS writes. The flag's next state equals the RTL's for all 72 leaves
  (proof). In simulation, writes of 0x001 and 0x002 kept a set flag, 0x401
  cleared it, 0x402 meeting a clip kept it (the set wins), and 0x403 meeting a
  clip with the flag clear set it. The registers run's one monitor error is
  that forced clip, which has no drive write behind it.
- rst_dsp_n alone. RESET_B is on net4866, eleven buffers from the test_mode
  mux (_30359_) of u_reset_dsp's synchronizer output. That is the root of
  overrun_sticky's reset too, not a tie, and the raw port only in test mode
  as for every register. Removal slack is 1.088 ns (fast) and recovery 4.544
  ns (slow). In the resets runs (seeds 1 and 2) the flag was set at each fall
  of rst_dsp_n, ten of them in a pass. It was 0 once the reset reached the
  bank and after release, and no cycle of about 560,000 checked differed from
  the equation.
- Publish pass. pass_publish blocks the set in the proof, and a forced
  overflow at entry 511 of a publish pass left drive_clip_event low and the
  flag unchanged.
- Scan chains. The flop is not among the 3,766 entries of the chain list. Its
  SCE and SCD are on group 13's hold net (spare_g13_low_4, five loads). In
  shift its timing matches overrun_sticky's (recovery 7.135 against 7.234 ns,
  removal untimed for both). See EC2-02 for its value in shift.
- Hold at the fast corner, functional mode: flag D 0.378 ns (its own loop
  through both mux2), read_data[8] 0.422, [9] 0.474 and [10] 0.338 ns.
- Taps. The fanout and polarity rules were applied as written. The clip's true
  net8834 (1 load) was taken, and the inverted _06997_ was excluded at 8 loads.
  status_clear exists inverted only and went through group 16's inverter.
  id_address _01697_ went from 6 to 7 loads, status_address _01704_ from 5 to
  6, register_read _01642_ from 4 to 6, and the flag's leaf
  clknet_leaf_84_clk_dsp from 7 to 8 sinks. The other taps are judged over
  every pattern (18 leaves at most), and a register that another build clones
  or renames stops the query rather than giving a wrong net.
- Figures that match: 605 clk_dsp register leaves, 217 gated, 388 ungated
  and 384 with room (383 after the ECO); 11 spares from groups 12, 13 and 16 as
  listed; a clear path of 467 um and a read path of 255 um.

Not run by the reviewer: sign-off on the ECO layout (equivalence, clock skew
at the new leaf, power, IR drop and DRC), the patched testbench, a gate-level
simulation of the ECO netlist, check-stages and the mask count. The reviewer's load of the SDC
gives hold at some input ports that differs from sign-off's, so only register
endpoints were taken from it. At those endpoints it agrees with the plan's
hold figures within 5 ps.

The findings were closed before the release layout as follows:

- EC2-01: the read terms are gated with register_read, and sign-off's
  equivalence check of the ECO layout passes (6 of 6 items). The first
  development layout's run had failed it at read_data[8], [9] and [10].
- EC2-02: the scan notes (specification, section Scan) and the integration
  notes now say that the flag is outside the chains, clocked in shift and
  unknown after a load. The hold wiring was not taken, because the tester
  would still not know the flag's value after a load, and it would put a
  ninth load on a scan_en leaf.
- EC2-03, EC2-04, EC2-05 and EC2-07: the plan gives the release layout's
  slacks, arrivals and wire lengths, names read_data[9] as the worst setup
  endpoint, and says where the new paths start. check-stages on the ECO
  layout gives a spread of 0.526 ns, as in release 2.0.
- EC2-06: half of the overflow's patterns are now sums within one of a
  limit. tests/test_eco.py holds them to telling the overflow from one that
  loses the carry out of the low 8 or 12 bits, which the random patterns
  alone cannot (seen on seed 1). The ECO's equivalence check stays the
  last guard of the taps.
- EC2-02 is closed in release 3.0: the flag is a register of the RTL, reset by
  rst_dsp_n and stitched into a clk_dsp chain.

Speed grade, release 3.0
------------------------

The plan of release 3.0 (specification, section Speed grade, with the
clocking, insertion and clock tree sections, the interface note's section
Resets, the SDC, flow/settings.tcl and the lead step of flow/cts.tcl) was
reviewed by a reviewer with no part in it, given the requirements and the
plan. The reviewer interpolated the kit's Liberty and timed the trial layout
dev30c of run r12 in OpenSTA on its own SPEF, at the slow and fast corners in
both modes, and read the clock reports of the trials dev30c and dev30g. It did
not run the typical corner, the stage balance script, the power check or the
hold-off probe.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - SG-01
     - The 2P read needs a lead of 0.37 ns plus 0.05 of on-chip variation over
       its read register, and the read registers sit up to 0.06 ns before the
       mean. At the plan's lowest lead of 0.40 ns the 2P reads lose 0.04 to
       0.09 ns, where the plan claimed +0.05 to +0.15.
     - major
     - A range and aim for each macro kind at the tree (2P 0.36 to 0.42 ns,
       aim 0.39; 1P 0.30 to 0.38, aim 0.34), and the read registers clocked
       up to 0.14 ns after the mean, so that a 2P read sees about 0.53 ns
       against the 0.42 ns it needs. The plan states the lead that each kind
       needs.
     - sign-off setup at the slow corner; final-checks: clock
   * - SG-02
     - The skew budget, 0.52 ns of lead plus 0.08 ns of registers after the
       mean, left nothing for routing. dev30c failed the clock check at 0.603
       ns (table 1 at 0.525 ns against a register at +0.079). The read
       register lag of 0.12 ns in the settings was not in the plan.
     - major
     - The plan shares the skew between the SRAM lead and the read
       registers' lag. The lag step bounds the latest read register, not the
       leaf mean, and finds the read registers through placement's buffers and
       inverters, which it had missed (run r12). The clock check holds every
       lead within 0.30 to 0.53 ns and the skew at 0.6 ns.
     - final-checks: clock
   * - SG-03
     - The tree's lead range in the plan (0.38 to 0.48) disagreed with the
       settings (0.38 to 0.44), and routing moved the leads by +0.03 to
       +0.05 ns in dev30c and by up to -0.02 in other trials, not "about 0.03".
     - minor
     - The plan and the settings give the same ranges, and the plan gives the
       drift seen in run r12.
     - run r12, the lead lines of the tree log against the final clock report
   * - SG-04
     - The hold-off bound 2Tc + d < 11T has a fixed d of 5.6 ns, so the ratio
       5.17 of 120 MHz does not carry over. At 7.143 ns, Tc < 36.49 ns: the
       slowest clk_cfg is 27.41 MHz (ratio 5.11), and 27.08 MHz breaks the
       bound by 0.89 ns. The margin at 30 MHz is 8.6%, not 9.7%.
     - major
     - The interface note gives the slowest clk_cfg for each grade (27.41 MHz
       at 140 MHz), and the probe runs at 36.49 ns. d measured on the 3.0
       layout is 4.58 ns, under the 5.6 ns that the bound keeps. The
       zero-delay probe cannot see the bound. In release 3.1 the probe's
       second form models d and the lost cycle, and fails 1 ps beyond the
       bound, which puts the slowest period at 36.486 ns, not 36.49.
     - make check-reset-holdoff; the derivation in the interface note
   * - SG-05
     - At a resolution constant of 0.2 ns the MTBF is about 5e7 s, not 1e8 s.
     - minor
     - Corrected.
     - none (arithmetic)
   * - SG-06
     - Older sections still gave 8.333 ns figures: the lead of 0.2 to 0.4 ns,
       the stage limit of 1.667 ns, the 2P clock to output of 6.69 ns and a
       DAC budget with 2.835 ns of insertion, more than the whole 2.693 ns at
       140 MHz.
     - minor
     - The sections give the grade's figures, and the DAC budget caps the DAC
       registers' insertion at about 2.0 ns at the slow corner.
     - reading of the specification against settings and stage_balance.tcl
   * - SG-07
     - The plan put the ADC rank beside the west pins; the ADC pins are on the
       east edge.
     - minor
     - Corrected.
     - none
   * - SG-08
     - The 1% power margin (0.40 mW) is about what the lead and lag buffers
       cost, and run r12 had no record.
     - minor
     - Run r12 is recorded with the power of its trials, and the release
       layout's power is sign-off's, on the workload at 7.143 ns.
     - sign-off power

The reviewer found these cases sound on dev30c: the clock to output and setup
figures of the read budget, the 1P reads (+0.18 to +0.36 ns), the paths into
the macros (+1.228 ns), hold at the macro pins (+0.153 ns) and from the macros
to the read registers (+1.95 ns) at the fast corner, the DAC output (+0.406
ns), ADC hold (+0.352 ns), reset recovery (+1.439 ns), shift-mode hold at the
fast corner (+0.068 ns), no failing logic stage, and the MTBF at 0.1 ns.

One more case came from the bench, not the review:

- SG-09. The locked bench's resets runs fail with clk_dsp at 7.143 ns and
  clk_cfg at 33.333 ns: a read met by rst_dsp_n 7 cycles after its request
  returns the value read before the reset, at a cfg_ack that comes 8 or more
  clk_dsp cycles after the reset, where the bench expects a replay on the reset
  state. The bench tells the two apart by counting clk_dsp cycles, which holds
  only while two clk_cfg cycles are shorter than about nine clk_dsp cycles
  (ratio 4.5); at 140 and 30 MHz the ratio is 4.67. The read is completed once,
  as the interface note promises, and the hold-off probe, which counts every
  execution, passes at 140 MHz. No RTL change was made. The resets runs of the
  sign-off bench keep clk_dsp at 8.333 ns (design.json), every other run uses
  7.143 ns, and make ci runs the resets test at 7.143 ns as a listed miss that
  must fail with this message (tests/test_checks.py). Closed in release 3.1:
  the bench takes the row of each meeting from the edges of both clocks (section
  Reset bench, release 3.1, below), and both resets runs of sign-off pass at
  7.143 ns with clk_cfg at 33.333 ns and at 36.486 ns.

Reset bench, release 3.1
------------------------

Release 3.1 changes the testbench and the probes only: the bench takes the
outcome of every transfer met by a reset from the edges of both clocks
(interface note, sections Edges of a transfer and Outcomes where requests
meet), every run uses clk_dsp at 7.143 ns, and the resets and registers runs
use clk_cfg at 33.333 ns and at 36.486 ns. A reviewer with no part in the
change was given the interface note and the bench's diff against release 3.0,
and worked through the new check a transfer met by rst_dsp_n in each cycle of
its handshake at both clk_cfg periods, rst_cfg_n alone and both resets
together, a reset of the minimum length, and the first access after each
reset. The reviewer ran the resets test on seeds 1 to 8 at both periods in
the four-state simulator, printed the edges S, E, K1 and A2 of every point of
the sweeps, and ran the four RTL mutants of tests/cases. It did not run the
netlists.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - RB-01
     - Both resets meeting a write within one clk_dsp cycle: the row of
       rst_dsp_n was decided at the clk_dsp edge after A2, and a cut by
       rst_cfg_n in between was overwritten with "met before it executed".
       The bench then expected the write to land where the design had rightly
       dropped it. A sweep of every clk_dsp offset failed in 3 of 4 runs; the
       random offsets of the resets runs had missed the window.
     - major
     - A cut keeps its row and stops the pending decision. The interface note
       says that the cut decides when both resets meet a transfer. A directed
       case clears the clk_cfg side less than one clk_dsp cycle after the DSP
       side, one, two and three clk_cfg cycles after a write's start, and
       fails on the old code with "both resets close together gave the row
       'met before it executed'".
     - resets runs (both resets within one clk_dsp cycle)
   * - RB-02
     - Ties of the two clocks were flagged only where the changing side ran
       first. An acknowledge rising at E or cleared at A2 on an edge of
       clk_cfg at the same instant was never flagged, and in a gate-level run
       the flops need not follow the RTL's order.
     - minor
     - A change of the request or of the acknowledge at an instant where the
       other clock has an edge is a tie, and leaves the row undecided.
     - resets runs (edge ties are counted in each log)
   * - RB-03
     - The row "executed with its acknowledge not yet seen" came at one or two
       points of a sweep, so whether a sweep reached all three rows rested on
       the clock phase. In the mutant runs a shifted timeline missed it.
     - minor
     - Each sweep adds a point whose DSP side is cleared at the execution
       edge itself, placed from the predicted edges, which always falls in
       that row.
     - resets runs (sweeps)
   * - RB-04
     - The first access after both resets came after the DSP side had left
       its hold-off, and the test "rst_dsp_n at its minimum length" made a
       read first, with a reset that four edges sample, where the plan said a
       write.
     - minor
     - After both resets a read is raised in the first clk_cfg cycle after
       them, the minimum-length test runs once with four and once with three
       low samples, and the plan names the read and the write.
     - resets runs
   * - RB-05
     - The bench's half periods round to 1 ps, so it runs clk_dsp at 7.144 ns
       and clk_cfg at 33.334 ns; its zero-delay hold-off margin at 36.486 ns
       is 11 ps larger than with exact periods.
     - minor
     - Stated in the plan (section Bench runs). The bound itself is judged by
       the probe, which keeps whole picoseconds.
     - make check-reset-holdoff
   * - RB-06
     - Seed 7 with clk_cfg at 36.486 ns failed a correct design: "drive memory
       written by a pass that is not an update". The bench's model started an
       update with the old loop delay when a capture group was applied at the
       marker that ended the interval, where the specification (section
       Intervals and updates) starts it D + 16 cycles after the marker with
       the new D, as the RTL does.
     - minor
     - The model applies the capture group before it schedules the update.
       Seed 7 at 36.486 ns passes.
     - resets runs; the reviewer's seeds 3 to 8

The reviewer found these sound: the row of every point of the sweeps against
the note's rule, including an execution at A2 itself and memory reads whose
acknowledge rises two edges later; exact checks where the note gives the
outcome and no more than the note allows where it does not; the three-sample
reset as the case the derivation counts; the worst-phase test, with a gap
under 1 ns in every run and a zero-delay margin of 5.85 to 6.35 ns at
36.486 ns; test mode and power-up left undecided until the model has seen a
cfg_ack; and each of the four mutants caught for its own reason (no hold-off
and read data cleared by the reset in the row "acknowledge already in the
clk_cfg synchronizer", an acknowledge without execution in the row "met
before it executed", a hold-off of 7 cycles only at the worst phase at
36.486 ns, as the note predicts).

Compact outline, release 4.0
----------------------------

The plan of release 4.0 (specification, section Compact outline, with the
sections Floorplan, Macros, Pins, Power grid, Spare cells, Clock tree and
Speed grade) was reviewed by a reviewer with no part in it, given the
requirements and the plan. The reviewer read the flow scripts of the outline
and the clock steps, the constraints, and the logs and reports of the release
4.0 layout in the build tree (floorplan, placement, tree, global route, route
and final), with release 3.1's final layout for comparison. The reviewer ran
the area budget script on both final DEFs, timed the final database in func
mode at the slow corner on its own SPEF (DAC and ADC ports, and every macro's
reads and inputs), and measured on the final DEF the macro pins and their
routes, the distance from every SRAM output pin to its read register, the
filter's cells and the cell density by 100 um bins, the scan chain order and
hops, and the TopMetal1 straps against the feed points. The reviewer did not
run make check-floorplan, make timing-classes, make holdoff-delay, the
sign-off command or its IR check, the stage balance script, or the typical
and fast corners of the port paths.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - RC-01
     - Port A and port B of one 2P macro share a leaf, because the tree step
       gives each macro, not each clock pin, a leaf of its own. The step then
       sets the same buffer to the read range for A_CLK and to the write
       range for B_CLK in turn, and B_CLK is set last in every pass. The
       drive memory's A_CLK ends at 0.336 ns at the tree (least 0.36), 0.334
       ns on the global routes (least 0.34) and 0.339 ns routed, equal to its
       B_CLK. Its reads set the worst setup slack of the layout, +0.020 ns.
       Bank 1 shares a leaf the same way (0.331 and 0.332 ns at the tree,
       both 0.375 ns routed, over the write range's 0.36). Only bank 0 has
       separate leaves (0.373 and 0.339 ns).
     - major
     - Each SRAM clock pin gets a leaf of its own, so that port A takes the
       read range and port B the write range. The global route stage fails
       when a port A lead ends outside its range.
     - the lead lines of the tree and global route logs against the settings'
       ranges; sign-off setup at the slow corner
   * - RC-02
     - The 2P read needs 0.42 ns of lead over its read register (section
       Speed grade). The plan lowers the least 2P lead on the global routes
       to 0.34 ns and bounds the read registers' lag from above only (at
       most 0.14 ns), so nothing in the plan keeps lead plus lag at 0.42 ns.
       On the final layout the drive memory's read has a lead of 0.339 ns
       and a lag of about 0.10 ns (1.392 ns early-derated capture clock,
       against a register mean of 1.366 ns), so +0.020 ns rests on 20 ps. The
       trials of run r15 ranged from -0.106 to +0.040 ns routed with changes
       of the clock step only.
     - major
     - The plan states a least sum of lead and lag for each macro kind (2P:
       0.42 ns plus the 0.02 ns that routing moved the leads after global
       route), and the lag step gives a 2P read register at least that sum
       less its macro's lead, within the skew limit. At the aim of 0.37 ns
       and the built lag the skew stays at about 0.54 ns.
     - sign-off setup at the slow corner; final-checks: clock
   * - RC-03
     - Seven of the sixteen read registers of the target memory (bits 0 to 5
       and 9) are placed in the clock corner under the macro, 252 to 313 um
       from their A_DOUT pins on its north face, and their wires pass the
       46.9 um channel. The mean distance is 129.3 um, where the plan gives
       18.1 um. The target read's worst slack is +0.14 ns (bit 9), against
       +0.373 ns in release 3.0 (run r13_release). The capture banks (16.6
       and 17.4 um), the drive memory (20.9 um) and the tables (26.7 and
       27.9 um) match the plan.
     - major
     - The placement keeps the target memory's read registers in its pin
       band (a region over the rows north of the macro), and the plan's
       figure is taken from the layout. The floorplan check fails on a read
       register more than 50 um from its SRAM pin.
     - make check-floorplan; sign-off setup at the slow corner
   * - RC-04
     - The plan judges routing by the average demand (28% of the adjusted
       tracks planned, 25.4% built). Locally the first global route left 4
       gcell edges over the adjusted capacity, three of them inside the
       filter's area (at (396, 490), (547, 598) and (194, 648) um; the
       u_corrector.u_filter cells lie at x = 74 to 839 um and y = 280 to 711
       um, 5th to 95th percentile), and its tightest area, (360, 360) to
       (389, 389) um, is at 97% of what the detailed router can fill
       (release 3.1: 76%). The west half of the band holds 500 to 714 cells
       in each 100 um square, the east half 180 to 400. The router finished
       with no violation, but a change near the filter has no room, and the
       global route stage passes with overflow on adjusted capacity although
       its script says it stops on overflow.
     - minor
     - The plan gives the tightest area and a limit for it (90%), and the
       placement lowers the density over the filter, or moves logic east,
       where the band is half as full. The script's comment says what the
       stage stops on.
     - the global route log (tightest area and overflow lines); route DRC
   * - RC-05
     - Requirement 7 asks for a starting utilization of 53%. The outline
       starts at 66.4% (cells with scan flops and macros over the core), and
       the floorplan check was moved to the new figure, so nothing checks the
       53% any more. The locked goal is the die ceiling of 2,356,000 um2,
       which the smaller die meets. The plan does not say that it departs
       from the requirement. The die is 1,927 um2 (0.1%) under the 1,885,000
       um2 goal, so a change of one site or margin can pass it.
     - minor
     - The plan states the departure from the 53% and its reason, and that
       the die-area goal binds.
     - sign-off goal die_area_um2; make check-floorplan
   * - RC-06
     - A group holds 19 spare cells and 6 hold cells, so 23 groups hold 437
       spare cells and 138 hold cells. The plan's 391 and 184 count the 46
       tiehi and tielo spares as hold cells, and its 1.30% is 1.45% on the
       basis of section Count (437 of 30,048 function cells). Both lie inside
       1% to 3%.
     - minor
     - Restated on the basis of section Count.
     - spare check
   * - RC-07
     - The band is not 573 um high over the whole drive memory. West of x =
       297 um the target memory and its pin band reach y = 347 um, which
       leaves 480 um there. The clock corner's rows are 243.7 um wide for
       cells, since bank 0's 40 um halo starts at x = 263.84 um, not 283.7.
     - minor
     - Corrected.
     - none (geometry)

The reviewer found these sound on the release 4.0 layout:

- Area: the core of 275 rows of 3,532 sites (1,762,327 um2), 66.4% at the
  floorplan (513,477 um2 of cells with scan flops and 656,700 um2 of
  macros), 51.5% of the free rows at the start of placement at a target
  density of 0.615, and 56.95% of the 0.997 mm2 of free rows with the final
  cells. 276 rows give a die of 1741.825 x 1088.640 um, 1,896,220 um2, over
  the goal (the plan's 1,896,226 rounds the width to 0.01 um).
- Macros: all 1,432 signal pins of the six macros are on Metal2 on their pin
  faces, every one is on a routed net, and the detailed route and the final
  check have no violation. The 46.9 um channel lies inside both 40 um halos,
  so it holds no cells and about 97 tracks on each of Metal2 and Metal4 for
  the south pins, the clock and reset trunks and the wires of RC-03. The
  tmr_* gap is 136.3 um, and its 33 pins stand 4.02 um apart at x = 709.44
  to 838.08 um. The 40 um channels are 40.32 and 40.27 um. The pins moved
  by -232.26 um (west) and -209.28 um (north) and by nothing elsewhere.
- Lag and skew: the skew over all sinks is 0.538 ns (longest lead 0.391 ns
  at table 0 plus 0.147 ns of the latest register). The leads moved by
  -0.011 to +0.011 ns from the global routes to the routed layout, and the
  lag from 0.140 to 0.147 ns. With the ranges of the settings the 0.57 ns cap
  never binds (0.40 + 0.14 = 0.54 ns), so the read registers' 0.14 ns bound
  sets the lag.
- DAC output: the worst is +0.636 ns (dac_data[2]: clock 1.38 ns, register
  0.43 ns, output buffer 0.25 ns, arrival 2.06 ns against 2.693 ns), with
  the derates of the constraints. ADC setup is +1.34 ns.
- Scan: no chain ends on a synchronizer's first stage. First stages stand at
  position 1 of chain 0, 342 of chain 5, and 0 and 59 of chain 7, whose
  first flop takes scan_in[7]. The chains' wire is 83.6 mm by Manhattan
  distance (release 3.1: 94.5 mm). The longest hop is 944 um, in chain 6,
  where a band turns at the east edge.
- Power grid: 21 VDD and 22 VSS TopMetal1 straps, and 105 and 110 feed
  points, the same in the committed power file and the one the layout
  writes. At 33 mA per rail a strap carries about 1.6 mA. The longest
  unfed end, 177 um of a VSS strap below its feed at y = 200 um, drops
  about 0.12 mV, and the east rows lie 61.9 um from a VDD strap (59 um in
  section Power grid), about 10% more rail drop. The drop stays near 1 mV
  per rail (estimate), far below 36 mV. The IR check itself was not run.
- Spares: 3 x 7 groups over the band and two pocket groups, the worst point
  of the rows 224.1 um from a group's centre (spare map of the final
  layout), inside the 250 um reach.

Outside the cases above, the final layout's worst hold slack at the fast
corner is +0.034 ns on cfg_rdata[22], against +0.100 ns on the global routes.

What was done with each finding, and the run that covers it:

- RC-01: each SRAM clock pin now gets a leaf of its own, and a copied or moved
  leaf stands just outside the pin band in front of its pin, where it was put
  inside a mirrored macro before (flow/sram_clocks.tcl, commit 59b9333; run
  r15, t13 and t14). On run r16 bank 0's port A and port B end at 0.345 and
  0.348 ns, bank 1's at 0.421 and 0.361 ns, the drive memory's at 0.333 and
  0.316 ns. The drive memory's read lead still ends 0.007 ns under the global
  route range, so the global route stage does not fail on a read lead out of
  range; the project's clock check holds every routed lead within 0.30 to
  0.53 ns, and sign-off's setup judges the read. Open as a weakness.
- RC-02: not fixed in release 4.0; closed in release 4.1 (section SRAM clock
  branch, R41-1, run r18). Trial t15 raised the 2P read range to 0.40 to 0.44 ns and
  lowered the skew target to 0.55 ns; the tree had no net early enough to
  bring the capture banks into that range, and their reads failed by 0.21 ns.
  The ranges of t14 stand, the worst read on run r16 is +0.021 ns (a read of
  capture bank 0), and nothing in the flow holds lead plus lag at a floor. The
  specification, section Compact outline, Timing, and the README's known
  limits say so.
- RC-03: fixed. After global placement a read register more than 50 um from
  its SRAM pin goes back behind the pin (flow/read_registers.tcl, 7 moved on
  run r16), and make check-floorplan holds every read register within 70 um
  of its pin, with a case that fails it (commit 1e967c4). On run r16 the
  worst distance is 26.9 um for the target memory and 32.6 um over all
  macros.
- RC-04: partly. The global route script now says that the route is judged
  against the real tracks and that a few edges may end one track over the
  adjusted capacity. Trial t16 lowered the placement's target density from
  0.62 to 0.57 to spread the west half of the band; it left 53 edges over the
  adjusted capacity and 4% more wire, so the density stands. The tightest
  area and the edge count are in the run records. Run r16's first global
  route leaves 2 edges one track over the adjusted capacity, and the detailed
  route ends with 0 violations.
- RC-05: fixed in the specification (section Compact outline), which now says
  that the 53% is release 3.1's outline and the ceiling of every release, and
  why release 4.0 starts at 66.4%. The README's targets table gives both.
- RC-06: fixed in the specification: 437 spares and 138 hold cells in 23
  groups; the spare check on run r16 counts them as 1.42% of the 30,703
  function cells that sign-off counts.
- RC-07: fixed in the specification: the band west of bank 0's halo is 480 um
  high, and the clock corner has 243.7 um of width for cells.

SRAM clock branch, release 4.1
------------------------------

Release 4.0's own review (findings R41-1 to R41-3) read the README, runs r15
and r16 with their tables and pictures, design review RC-01 to RC-07,
flow/sram_clocks.tcl of release 4.0 and the layout picture of run r16; it ran
no flow, so its figures are the record's. The plan of release 4.1
(specification, section SRAM clock branch) was then reviewed by a reviewer
with no part in it, given the requirements and the plan (findings R41-4 to
R41-9). That reviewer read the plan, the specification's sections Clocking,
Speed grade and Compact outline, this review, flow/sram_clocks.tcl,
flow/cts.tcl, flow/post_cts.tcl, flow/global_route.tcl, flow/settings.tcl,
flow/reports.tcl, scripts/clock_check.py, scripts/clock_arrival.tcl, the
final and ECO make includes, the capture unit's RTL and the 2P wrapper, and
the tree and global route logs and reports of run r17's first trial (b1),
and timed b1's database after the tree on placement wires at the slow and
fast corners in both modes. The reviewer did not run the flow, the detailed
route, the extraction, the typical corner, the project's final checks or
sign-off, and did not look at crosstalk, electromigration or the spare
groups near the pin bands. The plan reviewed was the one of trial b1; the
built design is that of trial b3 and run r18 (run r17 holds the trials).

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R41-1
     - RC-02 is open, and its cause is in the clock step: release 4.0's SRAM
       clock leads are found by trying each buffer size on the pin's leaf and
       then the nearest tree nets that happen to be early enough, and the
       first that lands in range is kept. Run r15's routed setup slack ranged
       from -0.195 to +0.040 ns with changes to that step alone; the leads of
       the released layout spread from 0.316 to 0.421 ns; the released
       +0.021 ns of a capture bank 0 read rests on that search.
     - major
     - An SRAM branch and a read register branch for each macro, of one
       form (tap, trunk of sg13g2_buf_16, branch buffer, leaves), with the
       tap chosen for its latency on the read registers' clock path and each
       read's lead set from its floor and its read registers' lag.
     - the global route read report; final-checks: clock; sign-off setup
   * - R41-2
     - The drive memory's read lead ends at 0.333 ns, under the global route
       range of 0.34 ns, and no stage fails on it.
     - minor
     - The global route stage fails on any lead outside its range.
     - the global route read report
   * - R41-3
     - The README's Sign-off section names runs/r14_release.rst as the
       record of the current release and lists the goals without release
       4.0's die-area goal.
     - minor
     - The section names the current record and every goal.
     - README
   * - R41-4
     - The lag band and the skew target were only printed: in b1 capture
       bank 0's read registers lagged 0.087 to 0.100 ns against a band of
       0.12 to 0.15 ns, the skew over all sinks was 0.586 ns at the tree and
       0.581 ns on the global routes against the 0.58 ns target, and both
       reports said PASS. A code comment called a score under 1 "within the
       band", which it is not.
     - major
     - A skew over the target stops the global route stage. The band stays a
       note, since the floor and the skew, which the band serves, are judged
       as faults. The search keeps a result that fits its judge, not a score
       under 1.
     - the global route read report (skew fault); final-checks: clock
   * - R41-5
     - The plan's skew sum leaves out the lead's size step and routing: 0.54
       + 0.02 + 0.03 + 0.02 = 0.61 ns over the 0.6 ns limit, and its 2P lead
       range of 0.41 to 0.44 ns was not what the code gave (0.40 to 0.42 ns).
       Write pins count toward the skew but were left out of the bound.
     - major
     - The plan states the skew from the tolerances and the measured
       routing drift; the write pins share the read pin's leaf; the 2P
       range is the code's.
     - the global route read report; final-checks: clock on run r18
   * - R41-6
     - The floor assumes 0.05 ns of on-chip variation, but b1's taps part
       the two clock paths at about 0.70 ns (2P) and 0.34 ns (table 0):
       about 0.060 ns and 0.10 ns of variation, so a read at its floor has
       less than +0.08 ns.
     - minor
     - Each read's own setup slack on the global routes stands beside its
       floor in the report (a note under +0.08 ns), the taps are tried from
       the latest, and sign-off's setup goal of +0.08 ns judges the reads.
     - the global route read report; sign-off goal setup_slack_ns
   * - R41-7
     - In b1 a sg13g2_buf_2 branch buffer drove about 1,170 um of clock wire
       to table 0's leaf with 0.52 ns of slew, and its lead moved 0.030 ns in
       the incremental route.
     - minor
     - Long wires hang on sg13g2_buf_16 (a trunk buffer, or the tree's own
       buffer of that size); branch buffers stand at their leaves; no
       sg13g2_buf_2 drives a read register branch net; the branches are
       measured with the slow SPEF's capacitance scale.
     - run r17 (b2, b3); final-checks: clock
   * - R41-8
     - The floor's 0.02 ns of routing allowance was also offered to a
       metal-only ECO, and no ECO step checks the branch nets.
     - minor
     - The plan no longer offers the allowance to an ECO: an ECO has what
       the routed reads show above their floors, and make signoff's
       final-checks judge the floors and the skew on any layout it builds.
       The ECO change report does not yet fail on a moved branch net.
     - final-checks: clock
   * - R41-9
     - A write pin had a leaf of its own on its read pin's branch, so only
       its leaf's size moved it: in b1 the write leads were 0.416 to
       0.440 ns, and bank 1's port B led its port A.
     - minor
     - Port B shares port A's leaf (the pins are 29 um apart), and the global
       route stage fails when a write pin leads its read pin by more than
       0.01 ns.
     - the global route read report

The findings were closed before the release layout as follows:

- R41-1: fixed. Each macro has a read register branch and an SRAM branch of
  one form (specification, section SRAM clock branch), and each 2P lead is
  set from its read's floor and its read registers' earliest lag. On run r18
  the 2P reads have lead plus lag of 0.573 to 0.591 ns against the floor of
  0.52 ns and setup slack of +0.139 to +0.170 ns; the skew is 0.598 ns.
- R41-2: fixed. The global route stage fails on any lead outside its range;
  on run r18 the leads lie inside theirs there and 0.330 to 0.427 ns routed.
- R41-3: fixed in the README's Sign-off section.
- R41-4: fixed in part. A skew over 0.58 ns on the global routes stops the
  stage, the search keeps what its judge calls fitting, and the comment is
  gone. A read register group outside the lag band is a note, not a fault,
  since the floor and the skew that the band serves are faults; run r18 has
  notes for table 1 (0.119 ns on the global routes).
- R41-5: fixed in the plan's arithmetic: the specification states the skew
  from the lag spread, the size step and the routing drift that run r17
  measured, and the 2P range as the code gives it. A lead target bounded by
  the skew target was tried (run r17, b4) and did not lower the routed skew,
  so it was not kept. Run r18's routed skew is 0.598 ns, 2 ps under the
  limit, and the README lists that as a known limit.
- R41-6: fixed in part. The global route report shows each read's own setup
  slack beside its floor (a note under +0.08 ns), and sign-off's goal of
  +0.08 ns judges the reads; the floors themselves keep the 0.05 ns of the
  read budget. On run r18 the 2P SRAM branches tap clknet_2_0__f_clk_dsp
  (about 0.49 ns), a 2P read's slack is its lead plus lag less 0.42 to
  0.43 ns, so a read at its floor would keep about +0.09 ns, and the reads
  have +0.139 ns and more.
- R41-7: fixed. Long branch wires hang on sg13g2_buf_16, branch buffers stand
  at their leaves, no sg13g2_buf_2 drives a read register branch net, and the
  branches are sized with the slow SPEF's capacitance scale (run r17, b2 and
  b3). Routing still moves the read registers 0.02 to 0.04 ns later than the
  estimate.
- R41-8: fixed in the plan, open in the ECO flow. An ECO has what the routed
  reads show above their floors (0.053 to 0.071 ns for the 2P reads on run
  r18) and the skew's 2 ps; make signoff's clock check judges both on any
  layout it builds. The ECO change report does not fail on a moved branch
  net.
- R41-9: fixed. Port B shares port A's leaf, and on run r18 every write lead
  equals its read lead to 0.001 ns.
- RC-02 (release 4.0): closed by R41-1, with run r18 as its covering run.

Skew margin, release 4.2
------------------------

Release 4.1's own review (findings R42-1 to R42-3) read the README, runs r17
and r18 with their tables, the clock arrival picture and the layout picture
of run r18, the section above, the outline of flow/sram_clocks.tcl and
signoff/drongo_awg.toml; it ran no flow, so its figures are the record's.
The plan of release 4.2 (specification, section Skew margin) was then
reviewed by a reviewer with no part in it, given the requirements and the
plan (findings R42-4 to R42-14). That reviewer read the plan, the section
SRAM clock branch, flow/clock_tune.tcl, flow/sram_clocks.tcl,
flow/settings.tcl, the Makefile's clock tune rules, flow/extract.tcl,
flow/eco_queries.tcl, scripts/eco_report.py and scripts/clock_check.py, and
worked the cases below on run r19's trial c2 and on runs of its own: the
flow again from the floorplan (r1, with a detailed route seed of 7), the
route stage with one tie cell beside capture bank 0's read register branch
buffer moved by 4.8 um (r2, to the final clock check), make eco-trial on
c2's database (r3), a hold query at the fast corner on c2 and on release
4.1's layout, and clock check tables with rows retagged. The reviewer did
not run sign-off, final timing on r2 or r3, power or a second seed, and did
not compare the uncommon delay with the timer's reconvergence credit read
by read.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R42-1
     - Release 4.1's routed skew is 0.598 ns against the 0.6 ns limit: its
       branches are sized on global route estimates and routing moved the
       read registers 0.02 to 0.04 ns later, beyond the floor's 0.02 ns
       routing term, so a placement change, a router seed or an ECO near a
       branch can put the block over its limit.
     - major
     - The branches are set again on the routed, extracted wires (clock
       tune, two passes), for a routed skew of at most 0.57 ns; the final
       clock check fails above it.
     - final-checks: clock; release 4.1's layout fails it (0.598 ns)
   * - R42-2
     - R41-8 is open: no ECO step keeps the branch nets, and the change
       report does not fail on a moved branch net.
     - minor
     - keep_clock_set and the change report's kept set; make eco-trial.
     - eco-test; make eco-trial (run r19, e2)
   * - R42-3
     - The 2P branches part from their read registers' clock path about
       0.49 ns after the clock pin, so variation on the uncommon part costs
       more than the budget's 0.05 ns, and the floor does not follow it.
     - minor
     - Each floor takes 5% of the read's own uncommon delay; the kinds'
       floors hold 0.09, 0.055 and 0.07 ns of it.
     - the stages' read reports; final-checks: clock
   * - R42-4
     - A fixed variation share failed a read with 0.24 ns to spare: the
       target memory's read showed 0.070 to 0.071 ns of variation against a
       share of 0.070 ns (c2, r2), with a sum of 0.43 ns against 0.19 ns.
     - major
     - Each read is held to the larger of its kind's floor and its own floor
       from its measured uncommon delay; variation alone is no fault.
     - trial c3; the tune's read reports
   * - R42-5
     - The 0.005 ns allowance and the 0.565 ns tune bound did not cover the
       last routing: the drive memory's sum went 0.538 to 0.534 ns (c2), bank
       1's 0.541 to 0.537 ns (r2), and the latest register moved 0.006 ns.
     - major
     - The tune aims 0.01 ns over the floor and holds 0.56 ns; the final
       clock check holds 0.57 ns and the floors.
     - trial c3 and run r20: final-checks: clock
   * - R42-6
     - The 0.03 ns kept for a metal-only ECO did not exist: an ECO build
       met the same 0.57 ns target and full floors as the release, so an ECO
       moving the drive memory's read by -0.006 ns failed make signoff with
       +0.10 ns of slack left.
     - major
     - An ECO build's clock check holds the 0.6 ns limit and the floors
       less the tune's 0.005 ns routing term (--floor-allowance).
     - tests/test_final_checks.py; trial e2
   * - R42-7
     - A tap that also clocks registers was neither kept nor refused:
       a spare flop on clknet_1_0_0_clk_dsp, which feeds read_clock_trunk_0,
       rerouted it from 20.8 to 38.4 um and the report passed.
     - minor
     - Every net that feeds a branch instance is kept, and clock_leaves
       never offers one.
     - tests/test_eco.py
   * - R42-8
     - The tune left the tree's own latest register out of its skew, and its
       ties went to the lowest lags: a 4.8 um move took c2's leads from 0.42
       to 0.44 ns (lags 0.07 to 0.12 ns) to 0.38 to 0.39 ns (0.15 to 0.16 ns).
     - minor
     - The latest register is the bound or the tree's own latest, whichever
       is later; among equal skews the lowest bound wins (least insertion).
     - trial c3
   * - R42-9
     - Release 4.1's 2P lead range (0.38 to 0.48 ns) stayed a fault in the
       tune: r2's bank 0 lead ended at 0.380 ns exactly.
     - minor
     - On the routed wires every lead takes the final check's range, 0.30 to
       0.53 ns.
     - trial c3
   * - R42-10
     - A lag form in the structure pass is timed with the net it joins on
       estimated wires (the timer warns so); c2's bank 0 read branch moved
       +0.006 ns once extracted.
     - minor
     - Stated in the plan; the sizes pass on a new extraction sets the sizes.
     - trial c3 (structure pass against sizes pass)
   * - R42-11
     - The clock check passed a table in which one macro's read registers
       were retagged as plain flops, holding five reads to their floors.
     - minor
     - A read pin with no read register listed fails the check.
     - tests/test_final_checks.py
   * - R42-12
     - The plan stated the hold cost the wrong way round: lower lags ease
       hold into the read registers and cost hold out of them (fast, shift:
       into them 0.089 to 0.108 ns on release 4.1, 0.106 to 0.135 ns on c2;
       out of them 0.200 to 0.253 against 0.178 to 0.241 ns).
     - minor
     - Text corrected.
     - specification, Skew margin, Costs
   * - R42-13
     - The tune's skew fault printed the 0.565 ns target as 0.56 ns.
     - minor
     - Printed to the picosecond.
     - trial c3 reports
   * - R42-14
     - An ECO build passed make signoff without the kept set's report.
     - minor
     - An ECO build's final checks need the change report against
       ECO_BASE_DEF.
     - make -n final-checks with ECO_START_DB

Cases the reviewer found sound: the Floors table (the SRAMs' clock to output
at 0.07 ns and 5 fF is 6.4153, 6.2832 and 6.5891 ns, and every row
follows), the other corners (skew 0.362 and 0.254 ns at typical and fast on
c2, fast hold round the read registers at least +0.106 ns), the router seed
(14 signal nets changed and no clock net, so the tune's result is the
same), the ECO trial (the kept nets unchanged and the skew and every read
sum as before), and the report's handling of a via-only change, a renamed
kept net and a moved driver, read in the code. The one-cell move (r2)
rerouted 4,445 nets, 164 of them clock nets, and the tune still ended at
0.545 ns routed.

The findings were closed before the release layout as follows:

- R42-1: fixed. The clock tune sets the branches on the routed wires. On run
  r20 the routed skew is 0.550 ns at the slow corner (0.549 ns on the tuned
  wires), and release 4.1's layout fails the new clock check on its
  0.598 ns.
- R42-2 and R41-8: closed. The ECO rule of the specification (section Skew
  margin) with keep_clock_set, the change report's kept set and its cases;
  make eco-trial on trial c3's routed database (trial e2, run r19) left all
  208 kept nets unchanged and the skew at 0.550 ns.
- R42-3 and R41-6: closed. Each read is held to a floor with 5% of its own
  uncommon delay; on run r20 the 2P reads show 0.086 ns against the kind's share of 0.09 ns, and
  the target memory 0.070 ns, within its own floor of 0.185 ns against its sum
  of 0.448 ns.
- R42-4 to R42-14: fixed as the table says, in commits f0f84bf and 38e17e5,
  before the release layout.

Bench and hand-off documents, release 4.3
-----------------------------------------

Release 4.2's own review (findings R43-1 to R43-3) read the README, run r20
with its tables, the section above, the clock arrival and layout pictures of
r20, scripts/eco_report.py and the bench's reset checks. It compared tb/ with
the locked bench and rtl/ and constraints/ with release 4.1, and ran no flow.
The bench change for R43-1 (commit 5d776c4) was then reviewed by a reviewer
with no part in it, given the interface note and the bench diff (findings
R43-4 to R43-10). That reviewer worked the cases below with probe copies of
the bench and probe register banks, on resets runs 4 and 5 at both clk_cfg
periods: a STATUS read met by a minimum rst_dsp_n in each clk_dsp cycle of its
handshake with every read logged, a monitor comparing the design's reset
cycles with the model's at every edge, a STATUS read raised during and cut by
both resets, STATUS reads in the first clk_cfg cycles after rst_dsp_n, and a
sticky bit set at A0, A1 and A2. A transfer met by two DSP resets and the
interface note's text were read, not run.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R43-1
     - The bench skipped every STATUS read whose transfer saw a DSP reset, so
       a read met before it executed could return a sticky bit or
       active_table from before the reset, and no document said so.
     - minor
     - Each such read is judged by its row on one side of the reset, bits
       that change in the side's window masked and counted; a STATUS sweep
       in the resets test; the interface note gives the outcome per row and
       bit.
     - mutant_status_reset_stale (release 4.2's bench passes all twelve
       runs, the new one fails both resets runs); run r21
   * - R43-2
     - The ECO change report's wire_length() skipped every route path of
       more than two points.
     - minor
     - Every point of a path is read.
     - tests/test_eco.py (a four-point path is 28.0 um; the old code gave
       0.0); run r21 (trial e2's report unchanged, as no path of the
       layouts has more than two points)
   * - R43-3
     - The README was 21,148 characters with a 2.2 MB picture, and the
       release history and known limits crowded out status, targets and
       how to build and test.
     - minor
     - README of about 12,000 characters with a 30 KB picture from the new
       picture step; releases in the release notes, known limits in the
       integration notes.
     - tests/test_outline_map.py; run r21
   * - R43-4
     - A STATUS read raised in the first cycles after rst_dsp_n counts as not
       met, and the model's 8-cycle change window from the reset masked
       adc_gap, active_table, clear_busy and interval_running (0x382): a
       register bank returning STATUS from before the reset for a read seen
       late in the hold-off passed run 5 and pass 1 of run 4.
     - major
     - The model's clear at a reset is exact: every change and pass window
       is dropped at it. Two rounds after a minimum reset read STATUS first.
     - mutant_status_holdoff_stale (both resets runs fail); run r21
   * - R43-5
     - The window of an update pass that the reset cut masked update_busy
       and swap_pending after the reset (read after the cut at offset 377).
     - minor
     - As R43-4.
     - run r21 (no masked read in the resets runs)
   * - R43-6
     - The STATUS sweep set none of bits 0 and 2 to 6 before the reset: a
       register bank keeping set commit pending bits through rst_dsp_n
       passed all twelve runs.
     - major
     - Each sweep point commits the three groups before its reset.
     - mutant_pending_reset_kept (release 4.2's bench passes all twelve
       runs, the new one fails both resets runs); overrun and swap_pending
       stay unset before such a reset (integration notes, Known limits)
   * - R43-7
     - A bit changed by the execution edge itself, or a set event lost at
       the clear, changes within the before window and is masked, so those
       edge rules of the note are not judged on the before side.
     - note
     - Stated in the Verification plan; the after side judges the loss.
     - specification, Verification plan
   * - R43-8
     - The before window took the model's state after A2, which the design
       has cleared, and the after window started two cycles before U11; the
       stated reason (reset cycles one apart) did not show in any run.
     - minor
     - Before: to A1. After: from U11.
     - run r21
   * - R43-9
     - Reset cycles were recorded until half a clk_cfg cycle after cfg_ack,
       which counted reads under a "no reset" row and could have moved the
       after window past cfg_ack; messages gave the judging cycle.
     - minor
     - Resets are followed from the request to cfg_ack; messages give the
       request and acknowledge cycles.
     - run r21 (no read under the row "no reset")
   * - R43-10
     - The note's interval_running sentence left out that an interval
       starts only at a marker with both banks clear.
     - note
     - Text corrected.
     - interface note, Outcomes where requests meet

Cases the reviewer found sound: the rows of the sweep by cut (at 33.333 ns
cut -1 acknowledge not yet seen, 0 to 3 met before it executed, 4 and 5 not
yet seen, 6 to 19 acknowledge taken, 20 after cfg_ack; at 36.486 ns shifted
by about one cut), with no bit masked and every single wrong bit caught; the
design's reset cycles equal to the model's at every edge over whole resets
runs; a STATUS read raised during both resets (met before it executed, the
stale value rejected, six offsets at both periods); a STATUS read cut by both
resets, which gets no cfg_ack and leaves nothing to judge; a sticky bit set
at A0 shows in a read at A1, one set at A1 shows its old value, an event at
A2 is lost and the bit reads 0 after the reset; the narrowed clear_busy
window of the clear after a reset, which starts where the design drops the
bit; and the rest of the note's new text against register_bank.sv,
capture.sv and corrector.sv. No STATUS read of the real bench is met by both
resets, and cut_by_cfg_reset does not judge a read that completes before its
cut; both were so before this change.

The findings were closed before the release run: R43-1 in commit 5d776c4,
R43-2 in 2b061b9, R43-3 in b2db368, R43-4 to R43-10 in 7b6dc69 and 2e77776.

Pass end, reset clears and hold-off delay, release 4.4
------------------------------------------------------

Findings R44-1 to R44-3 were made on release 4.3: a swap seen twice where a
pass ended with a swap already pending, and two checks weaker than the
documents claimed. R44-4 gathers fifteen statements of the interface note,
the specification and the integration notes that left a reader to guess.
The change for them (commits 8ff6c27 to 29632e3) was then reviewed by a
reviewer with no part in it (findings R44-5 to R44-11), who ran the marker run
on the RTL and on the committed mutant and on a mutant of its own that marks
the swap one edge early, walked the netlist of trial t1 forward from every
register with a driven clear, and timed t1 with the clear arcs on before and
after the flow's false path (recovery and removal at the clears, the
clock-gate enables). The RTL, the bench and model changes, the scripts, the
tests and the interface note were read.

.. list-table::
   :header-rows: 1

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R44-1
     - A pass ended (engine_busy fell) one edge before the scheduler marked
       its swap. With a swap already pending when a pass ends (COMMAND 0x18,
       0x08 then 0x10, or a publish queued behind an update), a marker in
       the pass's last table-write cycle W took that swap to the new table,
       and the pass's own swap was then marked again, so the next marker
       exchanged the tables back and the stale table played on. A STATUS
       read at W + 1 returned update_busy 0 and swap_pending 0 before the
       exchange.
     - major
     - swap_request is registered from table_final, so swap_pending rises at
       the edge at which engine_busy falls. The interface note states what a
       marker of cycle W and of W - 1 does.
     - marker run, publishes at the end of a pass; mutant_pass_end_swap
       (release 4.3's corrector, fails both forms and the STATUS reads); run
       r22
   * - R44-2
     - Timing left out the arcs from a register's clear to its output, so
       the paths from the reset synchronizer through a clear into the SRAM
       pins were timed by nothing. With the arcs on, release 4.3's layout
       misses at nine SRAM pins and two clock-gate enables at the slow
       corner, worst -0.979 ns at the drive memory's port B enable through
       the clear of engine_busy; hold has +1.042 ns.
     - major
     - The repair stages time these paths (flow/scenes.tcl), and a final
       check holds every SRAM pin and clock-gate enable on such a path to
       non-negative setup slack at the slow corner and hold slack at the
       fast corner.
     - reset clear check (release 4.3's layout fails it); run r22
   * - R44-3
     - make holdoff-delay printed d and compared it with nothing, so a
       layout with d over the 5.6 ns of the interface note's derivation
       would have passed make signoff.
     - minor
     - make holdoff-delay fails when d is over 5.6 ns, or a figure is
       missing or not the sum of its parts.
     - tests/test_final_checks.py; run r22
   * - R44-4
     - The documents left open or misstated: the first request after
       rst_cfg_n, the cycle in which a marker decides, the fastest clk_cfg,
       the memory wait of two passes, the interval start after a clear, the
       ADC pairing, what UPDATE_CYCLES counts, the filter group's latch
       edge, the publish timing, the clear after an overrun, the set edges
       of overrun and adc_gap, the acknowledge synchronizer through
       rst_cfg_n, INTERVAL above 8, the capture group's k and loop_enable.
     - minor
     - Each stated in the sentence or table where it is looked for.
     - interface note, specification and integration notes (commit
       29632e3)
   * - R44-5
     - The reset clear check left out the clock-gate enables, on which the
       flow's reason for leaving the clears into the clk_dsp registers
       untimed rests: read_data has no reset and holds its value across
       rst_dsp_n behind its clock gate. On trial t1 a clear reaches nine
       enables.
     - minor
     - The check takes every clock-gate input with the SRAM pins.
     - tests/test_final_checks.py (a negative enable fails; release 4.3's
       layout fails at -0.346 ns on the pulse group's enable); run r22
   * - R44-6
     - The reset clear judge took any non-empty table: a cut-down table
       passed, a slack of nan or inf passed, and nothing compared the
       setup and hold tables.
     - minor
     - The timing script walks the cone of every driven clear and fails on
       a reached pin without a timed path; the judge rejects non-finite
       slacks, repeated pins and tables on different pins.
     - tests/test_final_checks.py; run r22 (189 pins in both tables, the
       walked cone equal to the timed pins)
   * - R44-7
     - A swap command that waits behind a pass executes at W + 1. After a
       marker of cycle W that exchanges the tables it is a second swap, so
       the stale table plays after the next marker; before the fix it merged
       with the pass's swap. The note's rule gives this, but no bench run
       reached it.
     - minor
     - Six cases of the marker run write a swap command during a publish
       pass and judge the three marker cycles; the interface note states
       the outcome for software.
     - mutant_swap_command_no_wait, mutant_swap_command_late; run r22
   * - R44-8
     - The written reason for the flow's false path covered rst_dsp_n only.
       It also left out the clears of rst_cfg_n into the register port,
       whose request_seen_low has no reset, and shift mode had no reason.
     - note
     - The clk_cfg registers keep the clear paths timed; the shift mode
       reason is stated (flow/scenes.tcl).
     - trial t2 and run r22 (clk_cfg clears +16.8 ns on t1)
   * - R44-9
     - The clk_cfg stretch of the pass-end reads was fixed at 3.0 ns, so a
       marker run with a slower clk_cfg could leave the interface note's
       range without failing.
     - note
     - The stretch is derived from the run's period, the longest cycle is
       checked, and a run with no room fails.
     - test_marker_at_the_slowest_clk_cfg
   * - R44-10
     - The hold-off judge had no boundary case, and its 0.002 ns tolerance
       on d against its three rounded parts sat at the worst rounding.
     - note
     - Cases at 5.600 ns (passes) and 5.601 ns (fails); 0.0025 ns.
     - tests/test_final_checks.py

Cases the reviewer found sound: at the pass end, the swap mark, the load of
update_cycles and the clear of bank_dirty by updated_bank all fall at W, and
clear_ready, overrun_event, interval_next_running and the scheduler's swap_now
all read the registered engine_busy, so they agree with the swap; a publish
waiting behind the pass begins at W + 1 with engine_busy held high, so no
marker can exchange between the passes; the register bank's swap command
cannot share the corrector's request cycle, since it needs engine_busy low;
the earliest exchange after the fix is at edge W + 1 and the earliest read of
the new table at W + 2, as the old design already allowed with a swap
pending, so the write-to-read relation is unchanged. The marker run fails a
mutant that marks the swap one edge early (W - 1) through the STATUS reads
at W. On trial t1, every asynchronous pin is RESET_B of a scan flop (359 of
them tied), there is no preset, the walked cone from the driven clears
reaches exactly the 180 SRAM pins that the check lists, the flow's false path
leaves the worst slack (+0.134 ns) and the recovery and removal checks at the
clears as they were, and the clock-gate enables stay timed (worst +0.92 ns).

The findings were closed before the release run: R44-1 in commit 8ff6c27
with its test in fd292dd, R44-2 in 08478f6, e89e715, f0631a9 and 516ab7d,
R44-3 in e89e715, R44-4 in 29632e3, R44-5 and R44-6 in 516ab7d, R44-7 in
9f90f0b, R44-8 in f0631a9, R44-9 in 9f90f0b and R44-10 in 516ab7d.
