drongo-awg specification
========================

drongo-awg is the barrier-bucket waveform synthesizer of the LLRF controller.
It plays up to four barrier pulses from a 512-entry table into a 16-bit DAC at
120 MHz, captures the cavity gap voltage in the same 512 table bins, and once
per averaging interval corrects the waveform through an inverse cavity-response
filter. It is one flat block, drongo_awg, in IHP SG13G2 with six SRAM macros.
The ports, the register map and the outcome of meeting requests are in the
interface note; this document gives the function behind them, the pipelines and
the physical plan.

Notation
--------

- sat_n(v) clamps v to the n-bit two's complement range.
- rnd_s(v) is floor((v + 2^(s-1)) / 2^s) for s > 0 and v for s = 0: the value
  divided by 2^s, rounded half up.
- Every narrowing in the datapath is rnd followed by sat, at the points listed
  below and nowhere else. The RTL is bit-exact against the model (model/).

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - ADC sample
     - signed 14 bits, sign-extended
   * - target, error, filter output y, DAC sample, table sample
     - signed 16 bits
   * - tap
     - signed Q1.13, 14 bits, range [-1, 1)
   * - gain
     - unsigned Q0.12, 12 bits
   * - amplitude
     - unsigned Q1.15, 16 bits, range [0, 2)
   * - drive
     - signed 24 bits, 8 bits below the DAC LSB
   * - phase, position, increment
     - 32-bit turn fraction (increment signed)
   * - capture word
     - [21:0] signed sum, [30:22] sample count, [31] 0
   * - table entry i
     - [15:0] sample i, [31:16] sample i + 1 (mod 512)

Playback
--------

For each clk_dsp cycle c the scheduler holds, per pulse p = 0..3, the active
settings enable_p, capture_p, start_p, length_p, amplitude_p, increment_p and
the position pos_p. For a live pulse::

    offset_p = (phase(c) - pos_p) mod 2^32
    live_p   = enable_p and offset_p < length_p * 2^23

The lowest-numbered live pulse w wins. With no live pulse the sample is 0.
Otherwise::

    address  = (start_w + offset_w[31:23]) mod 512
    fraction = offset_w[22:7]                      (unsigned, 16 bits)
    s0, s1   = active_table[address][15:0], [31:16]
    interp   = s0 + rnd_16(fraction * (s1 - s0))   (always within 16 bits)
    sample   = sat_16(rnd_15(interp * amplitude_w))

The sample appears on dac_data in cycle c + 7.

At a marker (tmr_marker(c) = 1), before the sample of cycle c is formed, these
steps are taken on the state that a STATUS read executing at edge c + 1
returns (interface note, section Outcomes where requests meet):

1. If the pulse group is pending, every active pulse setting takes its shadow.
   pos_p takes its shadow if POSITION p was written since the last pulse commit,
   and otherwise steps as in 2.
2. Every other pos_p steps: pos_p = pos_p + increment_p (the increment active
   after step 1).
3. If a swap is pending and no update or publish pass runs (STATUS.update_busy
   is 0), the active and idle tables exchange. An interval-ending marker raises
   update_busy only after it has decided, at edge c + 1, so a swap left pending
   by the previous update still happens at that marker.

The table select, the pulse settings and the capture tag travel with each
sample through the pipeline, so a commit or a swap takes effect on exactly the
marker's sample.

Capture
-------

Each DAC sample carries a tag: its table address, a capture flag
(tag_capture = an interval is running, and the winning pulse is live with its
capture flag set) and the accumulating bank of its interval. With D the active
loop delay, the ADC sample x(a) of cycle a is paired with the tag of the DAC
sample on dac_data in cycle a - D.

A crossing happens in cycle a when tag_capture(a - D) = 1 and either
tag_capture(a - D - 1) = 0 or address(a - D) differs from address(a - D - 1).
At a crossing x(a) is added into the word of that address in that bank: the sum
adds x(a) modulo 2^22 and the count adds 1, saturating at 511. A crossing with
adc_valid(a) = 0 adds the last valid sample and sets STATUS.adc_gap.

A change of bank alone is not a crossing. Captured pulses must have disjoint
table windows; where they overlap, a bin gets more than 2^k samples and is left
uncorrected by the count rule. Below 2^23 (tmr_freq < 2^23,
234 kHz) there is at most one crossing per cycle. The capture pipeline reads and
writes a bank word several cycles apart, so every read is compared on bank and
address with every write still in flight, the write cycle included, and takes
the newest sum.

Intervals and updates
---------------------

An interval lasts 2^k turns, k = 0..8. It starts at a marker, when loop_enable
is 1, both banks are clear and no interval runs; the capture group is applied
then. It ends at its 2^k-th marker, which starts the next interval in the other
bank, and a corrector update of the completed bank then begins exactly D + 16
cycles after that marker (all capture writes of the interval have landed by
then).

An update runs over the completed bank, the target, the drive and the idle
table. Per bin b::

    count, sum = bank[b][30:22], bank[b][21:0]
    mean       = rnd_k(sum)                                 (14 bits)
    error[b]   = sat_16(target[b] - mean)   if count = 2^k, else 0

Bins without a full set of samples (a pulse moved over them, a disabled pulse, a
bin skipped at a marker) are therefore not corrected. Then, with TAPS taps h and
the centre c::

    acc[i]    = sum over j = 0..TAPS-1 of h[j] * error[(i + c - j) mod 512]
    y[i]      = sat_16(rnd_13(acc[i]))
    delta[i]  = rnd_4(gain * y[i])
    drive[i]  = sat_24(drive[i] + delta[i])
    sample(d) = sat_16(rnd_8(d))
    table[i]  = {sample(drive[(i + 1) mod 512]), sample(drive[i])}

The update reads the bank once per bin in the order (c - TAPS + 1 + t) mod 512,
t = 0..511, clears each word behind its read, and feeds the first TAPS - 1
errors again from flops for the wrap-around: 511 + TAPS feed cycles. It writes
the drive memory and all 512 entries of the idle table. The pass ends at the
edge W of its last table write, at which the swap is marked pending and
update_busy falls (unless a publish waits behind the pass). The new table takes
over at the first marker that finds the pass ended, the marker of cycle W at
the earliest (interface note, section Outcomes where requests meet). Capture
read to table write is at most 14 cycles, and the whole update, from its first
memory read to its last table write, fits in 600 cycles with the start delay at
D = 31 and TAPS = 16.
STATUS.update_busy rises at edge m + 1 for the interval-ending marker of cycle
m and falls at W. UPDATE_CYCLES holds the length of the last pass, the cycles
from the pass's first memory read to its last table write, 519 + TAPS for
every update and publish (a publish, which reads no bank or target, is counted
from the edge at which an update makes its first read).

A publish command runs the same pass with every error forced to 0. It reads no
bank, leaves the drive memory unchanged, writes the idle table from the drive,
and marks a swap pending as an update does. A publish that executes at edge E
while no pass runs or waits shows in update_busy from a read at E + 1 and
starts at edge E + 1. It then keeps an update's timing, with edge E + 3 in
place of the first bank read, and lasts as long as an update. Both passes apply
a pending filter group at the edge at which they start, two edges before an
update's first memory read.

Overrun. A marker that ends an interval while a pass runs sets STATUS.overrun.
Capture stops (no interval starts at that marker) and no update is made for
the interval that has just ended. Its bank is cleared in a pass of its own once
the running pass ends. The clear starts D + 16 cycles after the ending marker,
or 3 cycles after the end of a pass that runs or waits then, and lasts 512
cycles. The next interval starts from the marker of the first cycle in which a
STATUS read returns clear_busy 0. A pending swap waits for the first marker
after the pass.

A capture group applied at a marker that also ends an interval takes effect for
the new interval at once. The update of the completed interval then starts
D + 16 cycles after the marker with the new D and the completed interval's k,
and the completed interval's last D samples are paired with the new D, so a
changed D can pair a few of them twice or not at all. LOOP_DELAY is therefore
meant to be committed while no interval runs.

A marker at which CONTROL.loop_enable is 0 ends the running interval without an
update, and its bank is cleared as after an overrun. A 0 and then a 1 written
between two markers therefore end nothing. After rst_dsp_n both banks are
cleared at once (512 cycles), and a read returns clear_busy 1 through edge
U3 + 511, U3 being the clk_dsp edge at which the DSP side leaves reset. The
first interval can already start at the marker of cycle U3 + 511.

Resets
------

The interface note gives what each reset clears and its minimum length. Each
reset is synchronized on assertion as well as on release, so every clear starts
at a clock edge and every path from it into the SRAM address, data and enable
pins is timed. Static timing leaves out the arcs from a register's clear or
preset to its output by default, so the layout's repair stages time these paths
with the arcs, and a final check (make final-checks, reset clear check) fails
on negative setup slack at the slow corner or hold slack at the fast corner at
any SRAM pin on a path through a clear or preset. The clears into the other
registers and into the ports stay untimed, as they are in sign-off. Such a path
exists only at the edge at which the synchronized reset asserts, and a register
that it reaches is either cleared by the same reset, so it ignores its D pin
while the reset is asserted, or has no reset and may take any value there, as
at power-up (the reset state check shows that no output depends on such a
value after rst_dsp_n). Only an SRAM entry keeps what one edge writes. The
clock-gate enables stay timed. Flops that feed SRAM pins have no reset of their
own where their value is qualified by an enable that the reset clears.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - clock
     - function
   * - drongo_awg
     - top
     - both
     - ports, instances, reset synchronizers
   * - register_port
     - u_register_port
     - clk_cfg
     - port protocol, request side of the handshake, acknowledge synchronizer
   * - register_bank
     - u_register_bank
     - clk_dsp
     - request synchronizer, decode, shadows, status, port access to memories
   * - phase_accumulator
     - u_phase
     - clk_dsp
     - input rank of tmr_*, phase update
   * - stacking_scheduler
     - u_scheduler
     - clk_dsp
     - active pulse settings, positions, window test, priority, table address, fraction, table select
   * - playback
     - u_playback
     - clk_dsp
     - table access, read registers, interpolation, amplitude, DAC register, tag
   * - capture
     - u_capture
     - clk_dsp
     - ADC input rank, loop-delay line, crossing detect, accumulate with forwarding, bank clear
   * - corrector
     - u_corrector
     - clk_dsp
     - interval sequencing, update and publish passes, mean, error, gain, drive, table write
   * - inverse_filter
     - u_corrector.u_filter
     - clk_dsp
     - TAPS-tap transposed FIR
   * - sram_single_512x32, sram_dual_512x32, sram_single_512x16
     - u_playback_table0/1, u_capture_bank0/1, u_drive_memory, u_target_memory
     - clk_dsp
     - macro wrappers, BIST inputs tied off, A_DLY and B_DLY tied to 1
   * - synchronizer, reset_synchronizer
     - as used
     -
     - cell wrappers

The six memories are instantiated inside the unit that owns their pins:
u_playback_table0/1 in u_playback, u_capture_bank0/1 in u_capture, and
u_drive_memory and u_target_memory in u_corrector. Flat netlist names are then
u_playback/u_playback_table0 and so on.

Memory enables
~~~~~~~~~~~~~~

Every SRAM access costs energy whether or not an output uses it, so each macro
is enabled only in the cycles below, and any other enable is a fault even where
no output shows it. A pass (an update or a publish) walks each memory that it
uses in one run of 512 consecutive cycles at 512 consecutive addresses, modulo
512. A register-port transfer to TABLE, DRIVE or TARGET enables its memory in
one cycle, the execute cycle, which never falls inside a pass. Port A of each
two-port macro only reads and port B only writes.

.. list-table::
   :header-rows: 1

   * - macro and port
     - enabled for
     - never
   * - u_playback_table0/1, the active table
     - release 1.2: a read in each clk_dsp cycle in which the sample entering
       the SRAM rank is valid and has a nonzero amplitude (live_sample), at
       that sample's address. Release 1.1: a read in every cycle, also when no
       pulse is live and while rst_dsp_n holds table 0 active
     - a write; in release 1.2 also a read for a sample that is not live
   * - u_playback_table0/1, the idle table
     - a write of entries 0 to 511 in the table-write run of a pass, and a read
       or a write in the execute cycle of a TABLE transfer
     - a read for playback or for a pass
   * - u_capture_bank0/1, port A
     - a read of the bin's word at each crossing tagged with that bank, and in
       an update of that bank a read of every bin in the update's order
     - a read in a publish
   * - u_capture_bank0/1, port B
     - a write of the word just read, three cycles after a crossing read (the
       new sum) or one cycle after an update read (zero), and a write of words
       0 to 511 in a clear (after rst_dsp_n, and after an interval that ended
       without an update)
     - any other write
   * - u_drive_memory, port A
     - a read of bins 0 to 511 in every pass, and a read in the execute cycle of
       a DRIVE read
     -
   * - u_drive_memory, port B
     - a write of bins 0 to 511 in an update, and a write in the execute cycle of
       a DRIVE write
     - a write in a publish
   * - u_target_memory
     - release 1.2: a read of every bin in the update's order in every update,
       and a read or a write in the execute cycle of a TARGET transfer.
       Release 1.1: the same reads in every pass, publishes too
     - a write by a pass; in release 1.2 also a read by a publish

In release 1.1 exactly one playback table is read in every cycle, and both are
read only in the execute cycle of a TABLE read. Each word that a capture bank
reads is written back, and a bank is never read during its clear. Within a
pass the target run ends first, then the drive reads, the drive writes and the
table writes, in that order. Release 1.1 has two kinds of read with no use: the
active table is read while no pulse is live, and a publish reads the target
although its errors are forced to 0. Release 1.2 stopped both reads by the ECO
of section ECO 1, and rtl/ holds that change from release 2.0 on. A table word read for a sample
with amplitude 0, or for an invalid one, only reaches the DAC rank multiplied
by 0 or replaced by 0, so the release 1.2 rule changes no output.

The testbench checks the enables at every clk_dsp edge of every run, from SRAM
models that wrap the kit's behavioural models and report each macro's pins. It
fails a run where:

- no playback table is read, or both are read outside the execute cycle of a
  TABLE read (release 1.1); in release 1.2, the number of tables read at an
  edge differs from live_sample at that edge, taken from the bench's own
  model, other than by the port read of the idle table;
- a run of enables of the idle table's writes, of a drive port or of the target
  is neither 512 cycles at consecutive addresses nor one cycle inside a
  register-port transfer to that memory in that direction;
- a transfer to a memory enables it other than once (twice is allowed for one
  that meets a reset), or the drive is written in a publish;
- a capture bank word is not written back one or three cycles after its read,
  or a bank write is neither such a write-back nor the next word of a clear;
- the completed runs since the last rst_dsp_n break the order within a pass;
  in release 1.2 also a publish that reads the target.

Runs cut by rst_dsp_n are not judged. The addresses of the playback reads and
the choice of the active table are left to the DAC comparison, and the bench
does not tell a crossing read from an update read.

Connections between units
~~~~~~~~~~~~~~~~~~~~~~~~~

All are clk_dsp signals, registered at their source unless marked
combinational. port_strobe, publish_request and the register bank's
swap_request are combinational (the execute cycle qualified by engine_busy
low), so a memory access never meets a pass. Each of them can still fall in
the cycle in which the corrector sees an interval-ending marker, since
engine_busy rises only at its end. A memory access there comes well before the
update's first read, and a swap_request is marked pending after the marker has
decided. A publish_request there sets publish_pending, and begin_publish waits
until no update waits and no pass runs, so the publish pass follows the
update and engine_busy stays high through both. rst_n is the synchronized DSP
reset.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - marker
     - u_phase
     - u_scheduler, u_corrector
     - input-rank tmr_marker (cycle c seen in cycle c + 1)
   * - interval_next_running, interval_next_bank
     - u_corrector (combinational)
     - u_scheduler
     - capture state to tag samples with from this marker on, valid in a marker cycle
   * - tag_bin[8:0], tag_capture, tag_bank
     - u_playback
     - u_capture
     - tag of the sample in the DAC register, same cycle as dac_data
   * - loop_delay[4:0]
     - u_corrector
     - u_capture
     - active loop delay D
   * - read_enable, read_bank, read_address[8:0], read_clear
     - u_corrector
     - u_capture
     - bank read for an update; with read_clear the word is zeroed one cycle after its read
   * - read_word[31:0]
     - u_capture
     - u_corrector
     - word of the read issued two cycles earlier
   * - clear_start, clear_mask[1:0]
     - u_corrector
     - u_capture
     - start a 512-cycle clear of the masked banks
   * - clear_busy
     - u_capture
     - u_corrector, u_register_bank
     - a clear runs (also the one after reset)
   * - adc_gap_event
     - u_capture
     - u_register_bank
     - one-cycle pulse: a crossing with adc_valid low
   * - table_write_enable, table_write_address[8:0], table_write_data[31:0]
     - u_corrector
     - u_playback
     - write of the idle table during a pass
   * - swap_request
     - u_corrector, u_register_bank
     - u_scheduler
     - one-cycle pulse: mark a swap pending
   * - engine_busy
     - u_corrector
     - u_register_bank, u_scheduler
     - a pass runs or is about to start (STATUS.update_busy)
   * - overrun_event
     - u_corrector
     - u_register_bank
     - one-cycle pulse
   * - update_cycles[15:0], interval_running
     - u_corrector
     - u_register_bank
     - status
   * - swap_pending, active_table
     - u_scheduler
     - u_register_bank
     - status
   * - port_strobe, port_select[1:0], port_write, port_address[8:0], port_wdata[31:0]
     - u_register_bank
     - u_playback (select 0, table), u_corrector (1 drive, 2 target)
     - one-cycle memory access, issued only while engine_busy is low
   * - table_port_rdata, drive_port_rdata, target_port_rdata [31:0]
     - u_playback, u_corrector
     - u_register_bank
     - read data, valid two cycles after the strobe
   * - pulse shadows, position_written[3:0], pulse_pending
     - u_register_bank
     - u_scheduler
     - pulse group
   * - pulse_applied
     - u_scheduler
     - u_register_bank
     - one-cycle pulse: the pulse group was applied at a marker
   * - tap shadows, gain, centre, filter_pending
     - u_register_bank
     - u_corrector
     - filter group
   * - filter_applied, capture_applied
     - u_corrector
     - u_register_bank
     - one-cycle pulses: the group was applied
   * - interval_log2[3:0], loop_delay shadow, capture_pending, loop_enable, publish_request
     - u_register_bank
     - u_corrector
     - capture group, control and command

Pipelines
---------

Playback, marker to DAC in 7 cycles, with the ranks named in the RTL:

.. list-table::
   :header-rows: 1

   * - edge
     - rank
     - work before it
   * - c
     - input (u_phase)
     - tmr_marker, tmr_freq sampled
   * - c + 1
     - stage1 (front end)
     - phase update, offsets phase + freq - position (three inputs), window compare, priority, table address and fraction
   * - c + 2
     - SRAM
     - the active table samples its address
   * - c + 3
     - read register
     - one register per table and bit, under the macro's pins
   * - c + 4
     - stage3
     - table mux, s1 - s0, interpolation array
   * - c + 5
     - stage4
     - interpolation sum, amplitude array
   * - c + 6
     - DAC register
     - amplitude sum with the rounding row, saturation

The corrector reads the bank and the target at the macro pins in cycle r. The
read registers take the words at r + 1, the error register (stage1_error) at
r + 2, the filter's accumulator ranks
(stage2_sum of each tap) at r + 3, y and gain times y (stage3_delta) at r + 4,
the new drive and its table sample (stage4_*) at r + 5, and the drive and table
writes reach their macros at the end of cycles r + 6 and r + 7. Capture read to
table write is counted for each value, from the read of a bank word to the
first table write that depends on it: 7 cycles, against at most 14. The filter's
TAPS - 1 cycles of fill before the first output are part of the pass length,
not of this latency.

The error register drives every tap, so it is the first candidate for cloning
at placement, together with the table and bank selects. The clone rule
(flow/clone_registers.tcl) takes a register only where its output side has
under 0.5 ns of placed slack and its loads are spread. In run r04 the error
register had 1.0 ns, so no register was cloned and the clone list is empty.

Stage balance counts the ranks of each pipeline by their number. In the
corrector, stage1 and stage2 of u_corrector itself are only index and valid
tags that travel beside the data ranks of the same number, so they are grouped
with those ranks. The phase register (u_phase.stage1_*) belongs to the front
end.

Stage balance. The stages of both pipelines are their register ranks, and a
register's stage is readable from its name (stage1_*, stage3_* and so on). A
stage's figure is its worst path delay at the slow corner from the launching
clock pin to the data pin, leaving out paths that start or end at an SRAM pin or
a port. All such stages of both pipelines must lie within 20% of the period
(1.429 ns at 7.143 ns) of each other.

make ci judges the placed design with ideal clocks and placement wires, and
make signoff the routed one. The placement stage repairs setup on the placed
wires after its design repair, so that the ranks enter the tree stage
balanced. Without it the placement of release 4.4's netlist left one tap of
the filter's second stage 0.45 ns behind the others and the placed spread at
1.56 ns (run r22).

Clocking
--------

The block has two clocks, both from input pins, and no generated clock. They
are asynchronous, and only the register port crosses between them.

.. list-table::
   :header-rows: 1

   * - clock
     - func period
     - shift period
     - uncertainty, setup / hold
   * - clk_dsp
     - 7.143 ns (140 MHz, section Speed grade)
     - 50 ns
     - 0.25 / 0.05 ns
   * - clk_cfg
     - 33.333 ns (30 MHz)
     - 50 ns
     - 1.0 / 1.0 ns

There are two modes. In func, scan_en and test_mode are held at 0 by case
analysis. In shift, both are held at 1 and both clocks run at 20 MHz. The flops
then take their scan inputs, and the reset pins reach
the flops past their synchronizers. Scan capture runs at the shift clock, and
its paths are the functional ones at a longer period, so it has no mode of its
own.

The converter ports are timed against the clk_dsp pin, because the converters
are clocked from the chip's clock pad beside it. The timing receiver and the
register port are timed against the mean clock arrival at their registers.

The request and the acknowledge of the register handshake enter two-flop
synchronizers. The held address, write data and read data are qualified by
them. Each path into a first synchronizer stage or out of a held word has
set_max_delay -ignore_clock_latency of one clk_dsp period (7.143 ns) and no
hold check. A held word is taken on the receiving side two receiving edges
after its request or acknowledge has been captured, at the earliest, so a word
that settles within one clk_dsp period is stable when it is taken. On the
clk_cfg side this needs two clk_cfg periods to span a clk_dsp period, which the
limit of clk_cfg to half the clk_dsp frequency covers (interface note, section
Resets). The reset pins carry the same bound into their synchronizers. There is
no clock group and no blanket false path.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the clk_dsp insertion delay must be at most 2.7 ns and the
skew at most 0.6 ns, over all clk_dsp sinks, flops and SRAM clock pins
together. Three budgets lie behind these limits.

DAC output. The DAC data must leave the block within 7.143 - 4.2 - 0.25 =
2.693 ns of the edge at the clock pin, and the clock's insertion to the DAC
register is spent inside that time. With the 5% derate, at release 1.0's
120 MHz (3.883 ns) the budget was:

.. list-table::
   :header-rows: 1

   * - slow corner
     - ns
   * - left after output delay and uncertainty
     - 3.883
   * - insertion to the DAC register, 2.7 x 1.05
     - 2.835
   * - scan flop clock to output, output buffer and wire, 0.9 x 1.05 (estimate)
     - 0.945
   * - margin
     - 0.10

At 7.143 ns an insertion of 2.7 ns would not fit: the DAC path needs an
insertion of at most about 1.8 ns at the slow corner (section Speed grade,
run r11: +0.247 ns at 1.69 ns). The DAC registers therefore sit beside the east
pins with only an output buffer behind them, and are clocked no later than the
register mean.

ADC hold. The ADC's minimum input delay is 0, so an input can change at the
edge on the clock pin, while the ADC input rank is clocked one insertion delay
later. Each ADC input needs about the fast-corner insertion delay as hold
padding, which is about 1.2 ns (estimate, the kit's buffers are about 2.2 times
faster at the fast corner than at the slow one). At the slow corner that padding
grows to about 2.6 ns, well inside the 7.143 - 3.8 - 0.25 - 0.35 + 2.5 = 5.2 ns
that the input delay, the uncertainty, the setup and an insertion of 2.5 ns
(estimate) leave. A shorter insertion helps both converter ports. In run
r09_release the insertion came out at 1.73 ns (slow) and 0.72 ns (fast), so the
padding is smaller than this estimate, and every port path met setup and hold
at both corners.

SRAM read. At 7.143 ns the read register behind a 2P macro has 7.143 - 0.25 -
6.61 x 1.05 - 0.32 = -0.37 ns at the slow corner, after the macro's clock to
output (6.61 ns at a light load) and the scan flop's setup (0.32 ns). The SRAM
clock pins are therefore clocked 0.30 to 0.53 ns before the register mean on the
routed layout, and the read registers up to 0.14 ns after it (section Speed
grade gives the budget of each macro kind). The paths into the macro lose the
lead, which they can spare, since the largest setup at a macro input is 0.63 ns
at the slow corner and their worst slack was +0.86 ns at 7.143 ns with release
2.0's smaller lead. The early clock also eases their hold. The lead and the lag
count toward the skew limit together.

Floorplan
---------

Release 4.0's outline is the compact one of section Compact outline:
1735.775 x 1084.860 um, 275 rows, the target memory in a west column over the
clock corner, and the pins of release 3.1 in the same order. This section
keeps the derivation of releases 1.0 to 3.1, whose outline follows from the
cell and macro areas at 53% utilization (cells and
macros over the core), with a 1.6:1 die and the core 20 um inside it. The
floorplan script takes the cell area from the synthesized netlist, with every
flop counted at the size of its scan twin.

.. list-table::
   :header-rows: 1

   * - item
     - area, mm2
     - from
   * - standard cells
     - 0.519
     - synthesized netlist of release 1.0 at TAPS = 13: 31,478 cells without
       buffers and ties, 3,766 flops (release 1.1: 30,175 cells, nine of
       them clock gates, and the same flops; release 2.0: 30,317 cells)
   * - playback tables, 2 x 1P 512x32
     - 0.159
     - 416.64 x 191.34 um each (kit LEF)
   * - capture banks and drive, 3 x 2P 512x32
     - 0.452
     - 685.49 x 219.77 um each (kit LEF)
   * - target, 1P 512x16
     - 0.045
     - 236.8 x 191.34 um (kit LEF)
   * - core at 53%
     - 2.219
     - (0.519 + 0.657) / 0.53

The core is a whole number of rows (3.78 um) and sites (0.48 um), and each
margin is the least whole number of rows or sites that reaches 20 um. Of the
row counts that fit the south row, the flow takes the one whose utilization
lies nearest 53%. That gives the outline below (floorplan log, run
r04_first_final).

.. list-table::
   :header-rows: 1

   * - item
     - built
   * - die
     - 1941.41 x 1213.38 um (1.600:1)
   * - core
     - 1900.80 x 1168.02 um at (20.16, 22.68), 309 rows of 3,960 sites
   * - utilization at the floorplan
     - 53.0%

Clock and scan enable trees, port buffers, input diodes and repair bring the
standard cells to 0.556 mm2 in the final layout of run r09_release (release
2.0, without fill and without the spares), which puts the utilization at 54.6%
(release 1.1: 0.559 mm2 and 54.8%; release 1.0: 0.576 mm2 and 55.5%). The
spare cells of release 2.0 add 0.011 mm2, 0.5% of the core, and the
floorplan check states them apart from the function's cells (section Spare
cells).

Macros
~~~~~~

In releases 1.0 to 3.1 the macros stand in two rows along the north and south
edges of the core, with their pins toward a logic band between them. Release
4.0 moves the target memory to a west column (section Compact outline).

.. list-table::
   :header-rows: 1

   * - row
     - orientation
     - west to east
   * - north
     - N (R0), pins on the south face
     - drive memory, gap over the scheduler, playback table 0, playback table 1
   * - south
     - FS (MX), pins on the north face
     - free corner, target memory, capture bank 0, capture bank 1

- The north row's macros take 1518.8 um of the 1900.8 um core width. The drive
  memory sits on the west core edge and the two tables, 40 um apart, on the
  east core edge. The gap between them, for the tmr_* pins and the scheduler,
  is 341.7 um wide (x = 705.65 to 1047.36 um).
- The south row's macros take 1607.8 um. They are packed from the east core
  edge with 40 um between neighbours, which leaves 212.2 um at the south-west
  corner for the clock root, the reset synchronizers and the south pins
  (setting 200 um).
- Both rows sit on their core edge. The north row is moved down to the nearest
  row boundary, so that no row is left outside it.
- The band between the 2P pin edges is 725.2 um high (y = 242.45 to
  967.68 um), and about 30 um more under the 1P macros. No region is set for
  the units. We expect the data flow to put the register port and register
  bank at the west end beside the cfg_* pins, the playback datapath at the
  east end under the tables, capture at the east end over the banks, and the
  corrector and filter in the middle, between the bank reads (south) and the
  drive and table writes (north).
- Halos are 40 um on the faces inside the core and 12 um on the pin face, so
  each pin edge keeps a band of rows for its read registers and write drivers.
  Rows then cover 1.46 mm2, which the cells fill to 36% at the start of
  placement.
- Orientations are N and FS only, and all macros lie on the site grid and the
  0.005 um manufacturing grid. The scripts find macros, pins and cells by
  query on master and instance names.

Pins
~~~~

Signals use Metal1 to Metal5, and are routed on Metal2 to Metal5 (Metal1 holds
the rails and the cell pins). Pins are on Metal2 on the north and south edges
and on Metal3 on the east and west edges. Each group of pins is placed inside a
region of its edge, at two routing tracks apart or more (0.96 um on Metal2,
0.84 um on Metal3). The spans are those of the final layout.

Release 1.1 keeps every pin of release 1.0, so that the chip's LEF keeps its
pins. The pin placer follows the netlist, and with the clock gates it moved 157
of the 168 pins in a trial. The floorplan therefore places each signal pin from
a plan read off release 1.0's final DEF (flow/pin_plan.tsv, written by
scripts/pin_plan.py), and make read-views compares the hand-off LEF's outline
and every pin shape with release 1.0's (runs/release_1_0_lef_pins.tsv).
Release 4.0 keeps the names, edges and order at new positions (section
Compact outline), and the comparison holds those.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span, um
   * - south, west end
     - clk_dsp, clk_cfg, rst_dsp_n, rst_cfg_n, then scan_en, test_mode,
       scan_in[7:0], scan_out[7:0]
     - 22
     - x = 56.6 to 192.0, clocks and resets within 40 um of the core corner
   * - west
     - cfg_req, cfg_write, cfg_addr[11:0], cfg_wdata[31:0], cfg_ack,
       cfg_rdata[31:0]
     - 79
     - y = 726.6 to 912.2
   * - north, in the gap
     - tmr_freq[31:0], tmr_marker
     - 33
     - x = 918.7 to 1047.4
   * - east
     - adc_data[13:0], adc_valid in the lower half of the band,
       dac_data[15:0], dac_valid in the upper half
     - 32
     - y = 294.0 to 730.0

Power grid
----------

The block has one supply pair, VDD and VSS, with the SRAMs' VDDARRAY! on VDD.
TopMetal2 belongs to the chip, so the block draws no TopMetal2 shape.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
     - width and pitch
   * - Metal1
     - horizontal
     - followpin rails of the rows, joined to TopMetal1 where they cross it
     - 0.44 um, every row
   * - Metal5, core
     - horizontal
     - straps that tie the TopMetal1 straps together, each midway between two
       rails and joined only to TopMetal1
     - 2 um, VDD and VSS 34.02 um (9 rows) apart, a pair every 75.6 um
       (20 rows)
   * - Metal5, SRAM
     - horizontal
     - straps over each SRAM, crossing its Metal4 VDD!, VDDARRAY! and VSS!
       pins, joined to them and to TopMetal1
     - 2 um, a VDD and VSS pair every 15.12 um
   * - TopMetal1
     - vertical
     - straps over the core height, which are the block's supply pins
     - 4 um, VDD and VSS alternating 39.36 um apart, a pair every 78.72 um
       (24 pairs)

The core straps on Metal5 were at first joined to the rail beneath them along
their whole length. Those via rows walled off Metal2 to Metal4 across the core,
and global routing overflowed (run r02_grid_walls). A strap midway between two
rails takes no rail's via stack to TopMetal1. Each macro is at least 236.8 um
wide, so at least two TopMetal1 pairs cross it, and three or more do as
placed.

The static IR drop must be at most 3% per rail (36 mV at 1.2 V). The block is
fed where the chip's TopMetal2 straps cross its TopMetal1 straps, and the
integration notes state the crossings that we assume. Before layout we
estimated about 80 mW at the typical corner: the SRAMs' Liberty energies of 36 to 48 pJ per port
access give up to about 40 mW at the workload, and the logic about as much
again. That is about 67 mA per rail, or 2.8 mA for each of the 24 straps of a
net. Along a 4 um TopMetal1 strap (0.0053 ohm/um) fed every 200 um the drop is
below 0.1 mV. A Metal1 rail is at most 59 um from a strap of its net (at the
west core edge, 39.4 um elsewhere), so it stays below 1 mV even where cells are
dense. The via stacks and the SRAM straps take most of the rest, and we expect
well under 1% per rail. These figures were estimates. On the final layout of
run r07_release sign-off's power check measured 36.7 mW on the workload (16.3
mW of it in the SRAMs; release 1.0 measured 50.1 mW) and its ir check a drop
of 0.51 mV (0.04%) on the worse rail.

Spare cells
-----------

Release 2.0 carries groups of spare cells, so that a fix found after the base
layers are made needs only new metal masks. An ECO then takes a spare of the
right kind near the change, lifts its inputs from their hold net and wires it
in. Release 1.2's ECO is the model of what the block can expect: a small change
of control logic near an SRAM pin or a pipeline register (an enable, a select,
a qualifier), and perhaps one new register of such a signal. It needed four
OR4 gates and another OR4 level, an AND2, two MUX2 and a buffer.

Group
~~~~~

Every group holds the same cells (flow/spare_group.tsv).

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - use
   * - inv
     - sg13g2_inv_2
     - 2
     - an inverted select or enable, a polarity fix
   * - buf
     - sg13g2_buf_2
     - 2
     - a long new wire, a hold delay
   * - nand2, nor2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - any small function, with the inverters
   * - and2
     - sg13g2_and2_1
     - 1
     - a qualified enable (release 1.2's live_sample)
   * - or4
     - sg13g2_or4_1
     - 2
     - a wide OR, a nonzero test
   * - xor2
     - sg13g2_xor2_1
     - 1
     - a compare, a parity or polarity term
   * - mux2
     - sg13g2_mux2_1
     - 2
     - a select between an old and a new term
   * - flop
     - sg13g2_sdfrbpq_1
     - 2
     - a new register, of the kind and reset of the block's registers
   * - gate
     - sg13g2_slgcp_1
     - 1
     - a clock gate, the block's own cell
   * - tiehi, tielo
     - sg13g2_tiehi, sg13g2_tielo
     - 1 each
     - a new constant

That is 19 spare cells. Their 43 inputs are tied low by six more
sg13g2_tielo cells, the group's hold cells, at most 8 inputs each (the
Liberty fanout limit), and every output is left open. A group is about 97 um
of row, placed in three rows (about 33 x 11 um).

Reach and pitch
~~~~~~~~~~~~~~~

A spare is useful only if its wires leave the path it joins on time. ECO 1's
AND2 drove 0.7 mm of wire (88 fF) with 0.46 ns of slew at the slow corner.
A change at a point P takes a spare of a group near P and wires the old driver
to it and it to the load, so with every point of the rows within a Manhattan
distance D of a group's centre, the new wire is at most about 2D long, and up
to 80 um more where the spare sits at its group's edge. We take 2D = 0.5
mm: a _1 spare then drives at most about 65 fF, with about 0.35 ns of slew and
0.3 ns of wire delay at the slow corner, and a spare buf_2 halves that. A gate
and its wires so cost about 0.5 ns, which release 1.2's worst clk_dsp path
(0.79 ns of setup slack at the slow corner) still takes. So D = 250 um.

The groups are placed by flow/spares.tcl. The rows that span at least half the
core form the main band (20 to 1921 um in x, 257 to 983 um in y), which is
tiled with the fewest groups whose half pitches in x and y add up to the
reach. The reach is D less 20 um, kept for the move of a group's centre in
legalization. Each pocket of rows that is still not covered gets a group at the
middle of its uncovered part, the fullest pocket first.

.. list-table::
   :header-rows: 1

   * - region
     - groups
     - pitch or place
   * - main band, 1901 x 726 um
     - 27 (3 rows of 9)
     - 211.2 um in x, 241.9 um in y
   * - channel between the drive memory and playback table 0
     - 1
     - (875.9, 1090.5) um
   * - pocket west of the target memory
     - 1
     - (105.2, 124.7) um
   * - strip north of the target memory
     - 1
     - (345.2, 238.1) um

Every SRAM pin and every converter port has a whole group within D. On the
development layout the worst A_MEN and A_ADDR pins of each SRAM lay 24 to 240
um from the nearest group's centre (target memory and playback table 1), and
the groups next to the macros sit 106 to 136 um from their pin edges (design
review, SP-05).

A change bigger than a group takes cells from its neighbours. ECO 1 needs five
OR4 gates, so it would take them from three groups. Redone from the spares of
the development layout, its longest new wire was 643 um and the A_MEN setup
slack at the slow corner stayed above 2 ns (design review, SP-02). The reach
bounds each new wire of a one-group change, not the wires between groups of a
larger one, which the ECO must time.

Count
~~~~~

The 30 groups hold 570 spare cells, 1.88% of the function's 30,317 cells
(release 2.0's synthesis at TAPS = 13), and 180 hold cells, which makes 750
cells and 2.47% with them. The requirement of about 32,000 cells counts the
function alone, and so do the project's figures for it. The spares take 10,995
um2, 0.50% of the core (floorplan check on the placed design).

Ties, clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare, clock and reset pins too, is on a hold net of its own
group, and none floats. A held NAND or NOR output is then constant, and so the
spares draw leakage only.

The spare flops' clock pins are tied low and do not join the tree. In the tree
the 60 flops would need about eight more leaf buffers, toggling at 120 MHz, for
an estimated 0.2 mW, over half of the 1% that the power goal leaves. Skew and
hold are a concern only for a flop that an ECO uses, and that ECO must judge
them anyway. Their resets are held asserted (RESET_B low), SCE and SCD are
held low, and no spare flop is in a scan chain.

Sign-off's timing sees a register with no clock. check_setup lists the 60
clock pins as unclocked, and the flow's constraint check accepts exactly
those pins, by name, while each is on a hold net. A register with a held reset
and a constant input has no path to judge.

An ECO that uses a spare flop must:

- connect CLK to the nearest ungated clk_dsp leaf net with fewer than 8 sinks
  (a leaf behind one of the nine clock gates only if the register belongs to
  that gate's group), or to a spare buf_2 that such a leaf drives, and connect
  RESET_B to the reset of the register's domain (the synchronized rst_dsp_n);
- time the flop's hold at the fast corner with the routed parasitics, since its
  arrival differs from its new neighbours' by its wire, and add a spare buffer
  where hold is short;
- judge the skew at that leaf with the clock check of make signoff;
- leave SCE and SCD held, so the flop stays out of the chains, and list it in
  the scan notes as a register that the chains do not reach; or stitch it into
  a chain next to its neighbour and update the chain list.

Insertion
~~~~~~~~~

flow/spares.tcl runs in the placement stage after global placement, once the
clones, the scan chains and the clock gates are in place, so none of those
steps sees a spare. It reads the rows by query, makes the groups, ties their
inputs and places each group's cells as three rows at its site. Detailed
placement then legalizes them with the rest. The spare gates, the hold cells
and the hold nets are set dont_touch, so repair and sizing leave them alone.
The flops and the clock gates, which count as sequential, stay free, since the
tree builder stops on a dont_touch flop even with its clock tied. That leaves
660 of the 750 cells under dont_touch. A flop with a tied clock is no sink, so the tree leaves it
alone. An ECO clears dont_touch on the spare that it takes and on that
spare's hold nets, or the database refuses to move its inputs (ODB-0372).

A group's cells are named spare_gNN_KIND_k (spare_g07_or4_1 is group 7's
second OR4), its hold cells spare_gNN_hold_k and its hold nets
spare_gNN_low_k. The placement stage writes each group's site to
spare_groups.tsv. flow/eco_queries.tcl finds the free spare of a kind nearest
a place (nearest_spare), where a used spare is one whose output drives a net.

An ECO on the spares
~~~~~~~~~~~~~~~~~~~~

A metal-only ECO adds no cell, so its sign-off configuration freezes
base_layers and allows no cell to be added, and it cures antennas with bridges
alone (repair_antennas -jumper_only) at the 12% margin of section Antennas,
on the nets that it touched. The groups carry no diodes. The ECO destroys the
wires of every net that it touched, the hold nets of the lifted pins among
them, since a hold net's old wire still lands on the lifted pin, and routes
them again. The strict antenna run then judges the ECO's GDS against the same
bound of 180.

Checks
~~~~~~

The project's spare check reads the placed DEF in make ci and the final DEF in
make signoff. It counts each kind in each group, measures the largest
distance from any point of the rows to the nearest whole group, and fails on
an input that is not on a hold net of its group, an output that is connected,
a spare in a scan chain, a hold net with more than 8 loads, a group whose
cells lie more than 40 um from its centre, or a count outside 1% to 3% of the
function's cells. A group's cells are placed about 22 um from its centre at
most, and the placement stage's legalization moves them up to about 10 um
further. The spares are fixed once the clock tree is built, because the
repair stages after it legalize again around the buffers that they add and
moved single spares by up to 23 um, which spread a group to 40 um (trial t2,
run r22).

On an ECO layout the check reads the ECO's list of taken spares
(eco_spares.tsv: instance, kind, group and the net that its output drives). It
counts the taken spares apart, by name, lets their inputs leave the hold nets
and their outputs drive the listed net, and holds every other spare to every
rule above. A spare that is wired in but not listed, a listed name that is no
spare or is listed twice, and a hold net of any other name than spare_gNN_low_k
fail.

Sign-off sees the spares as cells of the final netlist. Its equivalence check
proves the final netlist against the synthesized one, which has no spares,
and outputs that drive nothing are compared nowhere. LVS extracts them with the
rest, and the structure check accepts them. The scan shift check runs the
chains of the chain list, which holds no spare. The power check gives them
their leakage alone: 0.13 uW for the 750 cells at the typical corner (run
r09_release), a negligible share of the power goal.

Antennas
--------

The kit allows a cumulative antenna ratio of 200 on every metal layer. The
project's strict antenna run reads the final GDS with the kit's deck, crediting
a diode only from the layer that joins it, and we aim at a worst ratio of at
most 180 there, so that a later change of a few wires cannot tip a net over.
In releases 1.0 to 1.2 the worst ratio was 199.5 and 198.5.

We compared the router's own check with the strict run on release 1.2's base
layout. The router's cumulative ratio equals the strict ratio on every listed
net to within 0.65% (172 pins on 138 nets, factors 0.99995 to 1.0065). The
gap lies in where the margin acts. On global routes the router counts only
what bridges cannot cure, so the repair there with its 10% margin added no
diode. The detailed router then cured 64 nets with bridges, with no margin, so
a cured net could end anywhere under 200.

The flow therefore repairs antennas once more on the detailed routes, with a
margin M, and routes the changed nets again. A net at 180 in the strict run
reads at least 180 / 1.0065 = 178.8 in the router, so M must exceed
1 - 178.8 / 200 = 10.6%. We take M = 12, which repairs every net above 176.
On release 1.2's base layout that repair bridged 18 nets, the second detailed
route left no violation, and the strict run's worst ratio fell to 171.2.

Clock tree
----------

clk_dsp enters at the south-west corner and drives 3,681 flops and nine SRAM
clock pins: A_CLK of each playback table and of the target memory, and A_CLK
and B_CLK of each capture bank and of the drive memory.

- The tree is built from the clock pin, with leaf clusters of at most 8 sinks,
  since the Liberty fanout limit of 8 binds clock nets too. It uses
  sg13g2_buf_2 to sg13g2_buf_16 with an sg13g2_buf_16 root and a skew bound
  of 0.4 ns, and is routed on Metal2 to Metal5. The tree builder made 583
  buffers, 483 of them at the leaves (release 1.0: 693 and 585).
- The SRAM clock pins are taken off clk_dsp before the tree is built. From
  release 4.1 each macro gets an SRAM branch and a read register branch,
  each a branch buffer on a tap of the register tree and leaf buffers below
  it, sized so that each read's lead plus lag meets its floor (section SRAM
  clock branch). Every SRAM clock pin leads the register mean by 0.30 to
  0.53 ns at the slow corner on the routed layout. Releases 3.0 to 4.0 sized
  and moved a leaf of the tree instead (section Speed grade).
- The converter registers get no branch of their own. Every clk_dsp register
  is clocked between 1.436 and 1.589 ns at the slow corner (run r07_release),
  so the DAC budget (section Insertion delay and skew) keeps about 1.25 ns of
  its 2.835 ns allowance for insertion. The clock gates raised the register
  mean from release 1.0's 1.267 ns to 1.519 ns.
- Nine clock gates sit in the tree, one for each register group of section
  Clock gating. The tree builder takes each gate as a sink of clk_dsp and
  builds a subtree below it over the gate's registers, with the same leaf
  clusters and skew bound, so gated and free leaves are balanced together.
  Each gate is placed at the centre of its registers before the tree is built.

Measured on the final layout at the slow corner in func mode (final clock
report, run r09_release, release 2.0; release 1.1 and 1.0 in brackets):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - built
   * - clk_dsp insertion delay, register mean and largest
     - at most 2.7 ns
     - 1.662 and 1.731 ns (1.519 and 1.589; 1.267 and 1.308)
   * - clk_dsp skew, over the registers and over all sinks
     - at most 0.6 ns over all sinks
     - 0.137 and 0.467 ns (0.153 and 0.464; 0.075 and 0.379)
   * - SRAM clock pins before the register mean
     - 0.2 to 0.4 ns at release 2.0 (0.30 to 0.53 ns from release 3.0)
     - 0.239 to 0.398 ns (0.204 to 0.393; 0.299 to 0.338)
   * - clk_cfg insertion delay and skew
     - no target
     - 0.687 and 0.010 ns (0.700 and 0.024)

At the typical and fast corners the clk_dsp register mean is 0.967 and 0.649 ns
(release 1.0: 0.820 and 0.565 ns).

clk_cfg enters beside clk_dsp and gets a small tree of its own, 19 buffers over
four levels, for the 85 clk_cfg flops. It has no insertion target, since its
ports are timed against the mean arrival.

Clock gating
------------

Release 1.0 had no clock gate. Sign-off's power check of its final layout
(run r06_release, typical corner, workload run) split the 50.1 mW into 19.9 mW
in the 3,766 flops, almost all of it internal power at their clock pins, 11.0
mW in the clock tree, 16.3 mW in the six SRAMs and 2.9 mW of combinational
logic. A flop costs about 5.3 uW whether or not it loads, and the tree about
2.2 uW more for each sink at its leaves (8.0 mW in 585 leaf buffers for 3,690
sinks). Many registers load only on a register-port write or once a turn, so
release 1.1 stops their clock in all other cycles.

Register groups
~~~~~~~~~~~~~~~

Each group below is clocked through one clock gate. Its enable is the union of
the load conditions of its registers, so a gate removes only edges at which no
register of its group would change, and the function is the same in every
cycle. Where a group has a single load condition, its registers load at every
edge that passes the gate. The settings, pulse and tap shadows keep their
address decode behind the gate, and read_data its choice of source.

.. list-table::
   :header-rows: 1
   :widths: 24 26 8 26 16

   * - gate
     - registers
     - flops
     - enable
     - release 1.0 flop power, mW
   * - u_register_bank.u_transfer_gate
     - exec_write, exec_address, exec_wdata
     - 45
     - transfer_start: a copied transfer begins
     - 0.197
   * - u_register_bank.u_read_gate
     - read_data
     - 32
     - read_load: a transfer executes, or memory read data arrives
     - 0.161
   * - u_register_bank.u_setting_gate
     - loop_enable, interval, loop delay, gain and centre shadows
     - 31
     - setting_write: a write at 0x000 to 0x00F
     - 0.155
   * - u_register_bank.u_pulse_gate
     - position, increment, start, length, amplitude, enable and capture
       shadows of the four pulses
     - 404
     - pulse_write: a write at 0x010 to 0x03F
     - 2.070
   * - u_register_bank.u_tap_gate
     - tap_shadow
     - 182
     - tap_write: a write at 0x040 to 0x07F
     - 0.935
   * - u_scheduler.u_apply_gate
     - active settings of the four pulses
     - 276
     - apply: a marker applies a committed pulse group
     - 1.406
   * - u_scheduler.u_marker_gate
     - positions of the four pulses
     - 128
     - marker
     - 0.636
   * - u_corrector.u_filter.u_tap_gate
     - filter taps
     - 182
     - tap_load: a pass takes a committed filter group
     - 0.939
   * - u_corrector.u_filter.u_wrap_gate
     - wrap-around store of the first TAPS - 1 errors
     - 192
     - wrap_shift: an error is stored or fed again
     - 0.914
   * - total
     -
     - 1,472
     -
     - 7.413

The flop powers are the per-instance figures of sign-off's power check of run
r06_release, summed over each group's registers.

Left running, with their reasons: the playback, capture and corrector
pipelines (they move in every cycle of a pulse or a pass, and the workload runs
a pass in every turn), the tag delay line of capture (it shifts in every
cycle), the filter's tap ranks (they settle back to the rounding constant only
13 cycles after each pass, and a pass runs about 90% of the workload's time),
and registers of a few flops, whose gate would cost about what it saves.

The clock gate cell
~~~~~~~~~~~~~~~~~~~

Every gate is an instance of clock_gate (rtl/clock_gate.sv), which wraps the
kit's integrated clock gate sg13g2_slgcp_1: GATE is latched while CLK is low,
and GCLK is CLK and the latched value. SCE is driven by scan_en, so in shift
mode every gate passes the clock and every flop shifts. test_mode does not
reach the gates. In scan capture (scan_en at 0) the gates follow their
functional enables.

The gated registers with a reset take rst_dsp_n's synchronized reset at their
asynchronous pins, which acts without a clock edge. The registers without a
reset (exec_write, exec_address, exec_wdata and read_data) loaded only under
their enables in release 1.0 as well, so they hold the same values.

Enable timing
~~~~~~~~~~~~~

Each enable is formed from registers of clk_dsp in one to eight gate levels:
the decode of exec_address, the handshake state, the scheduler's marker and
pending bits, and the corrector's feed controls. None comes from an input port,
from clk_cfg or from a synchronizer's first stage. The kit's gate has setup and
hold arcs from GATE to the rising edge at CLK, with no condition on SCE, so
they are timed in both modes at every corner.

The gate's CLK pin leads the registers by its own CLK to GCLK delay (0.29 to
0.47 ns at the slow corner for 39 to 65 fF) and the levels of its subtree. The
enable is launched from a register on a leaf, so the lead is lost to setup and
gained by hold. At the slow corner an enable has the period less the
uncertainty (0.25 ns), the gate's setup (up to 0.69 ns), the lead (up to about
0.8 ns) and the clock to output of its register, about 6.2 ns, for its logic.
At the fast corner the gate's hold requirement is at most 0.09 ns, which the
lead and the enable's clock to output cover on their own. In run r07_release
the worst GATE setup slack is 3.74 ns at the slow corner and the worst GATE
hold slack 0.47 ns at the fast corner (sign-off's timing tables).

Placement and tree
~~~~~~~~~~~~~~~~~~

After the first global placement and the scan stitch, a placement script
(flow/clock_gates.tcl) finds each gate by its cell, collects the registers on
its GCLK net, and moves the gate to their centre. Detailed placement then
legalizes it there. The tree builder traces clk_dsp through the gates: each
gate is a sink of the clk_dsp tree and the root of a subtree over its own
registers. All leaves, gated or not, are balanced under the same skew bound of
0.4 ns.

Expected power
~~~~~~~~~~~~~~

The workload writes the registers once at its start, applies the pulse group
once, takes the filter group once, and runs a pass in every 600-cycle turn. A
pass stores and refeeds 2 x 12 errors, so wrap_shift is high 4% of the time.
The other enables are high in well under 1% of the cycles.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - release 1.0, workload, typical corner (run r06_release)
     - 50.1
   * - flops of the gated groups, 7.413 mW, clocked about 1% of the time
     - -7.3
   * - tree leaves of 1,472 sinks at 2.17 uW each
     - -3.2
   * - nine gates clocked in every cycle, and the enables' logic
     - +0.1
   * - expected
     - about 39.7
   * - goal
     - at most 42.6

Measured
~~~~~~~~

Sign-off's power check of the final layout of run r07_release (typical corner,
workload run) gives 36.7 mW, split by scripts/power_breakdown.py from its
per-instance figures:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.0, mW
     - release 1.1, mW
   * - flops (3,766)
     - 19.93
     - 12.55
   * - clock tree (712 buffers in 1.0, 602 in 1.1)
     - 11.04
     - 5.08
   * - nine clock gates
     - 0
     - 0.02
   * - six SRAMs
     - 16.32
     - 16.32
   * - combinational and other
     - 2.86
     - 2.73
   * - total
     - 50.14
     - 36.69

The flops by unit, in mW (release 1.0, then 1.1): u_register_bank 3.65 and
0.15, u_scheduler 2.37 and 0.33, u_corrector 6.43 and 4.62, u_capture 3.89
and 3.88, u_playback 3.06 and 3.05. The 1,472 gated flops take 0.10 mW
together, 0.06 of it in the wrap-around store. The tree saved more than the
estimate, 6.0 mW against 3.2: below each gate the whole subtree stops, its
upper levels too, and the tree has 110 buffers fewer.

ECO 1: release 1.2
------------------

Release 1.2 stopped the two SRAM reads that no output uses (section Memory
enables). It was made as an ECO on the routed database of release 1.1. The
change stood twice: two patches gave it in the RTL and in the testbench's
enable rules, and make applied them to a copy, while an ECO script made the
same change on the routed database. Commit f513bff holds that build. Release
2.0 carries the change in rtl/ and tb/, which are byte for byte the patched
copies that make wrote at that commit, and is laid out again. The ECO's
queries, its change list, its map and the patch step stay in the flow for the
next ECO (flow/eco_queries.tcl, scripts/eco_report.py, scripts/eco_map.py,
scripts/eco_sources.py). The rest of this section describes release 1.2 as it
was made.

Enable rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - release 1.1 enable
     - release 1.2 enable
   * - u_playback_table0/1
     - (stage1_select == t) | idle_enable
     - (stage1_select == t) ? live_sample : idle_enable
   * - u_target_memory
     - issue_fresh | port_target
     - read_enable | port_target

live_sample is stage1_valid & (stage1_amplitude != 0). The scheduler gives a
sample amplitude 0 when no pulse is live, and stage 4 multiplies the table word
by that amplitude, so with amplitude 0 the DAC rank loads 0 whatever the table
gave. stage1_valid is u_phase's input_valid, which is low only in the first
cycle after reset, where dac_valid forces 0 as well; it is kept so that
live_sample implies a valid sample. stage1_valid alone would save nothing. With the new
rule the idle table keeps idle_enable, and the active table is no longer
enabled by idle_enable either, so a TABLE transfer or a table write of a pass
enables only the idle table.

read_enable and issue_fresh are registered in the same cycle from the same
feed state, read_enable also with !pass_publish, which holds for a whole pass.
read_enable is therefore issue_fresh outside a publish and 0 in it. A TARGET
transfer executes only while engine_busy is low, so port_target never meets
issue_fresh, and the write and address selects of the target keep their
release 1.1 form.

The SRAM outputs hold their last read while the macro is not enabled, so the
read rank keeps the previous word. The DAC, capture and register-port results
are those of release 1.1 in every cycle.

Netlist change
~~~~~~~~~~~~~~

Each new enable is formed from registers that exist in release 1.1, so no flop
is added and the clock tree and the scan chains keep their sinks.

.. list-table::
   :header-rows: 1

   * - cells
     - function
     - inputs
     - place
   * - 4 sg13g2_or4_1, 1 sg13g2_or4_1
     - stage1_amplitude != 0
     - u_scheduler.stage1_amplitude[15:0]
     - beside the amplitude registers
   * - 1 sg13g2_and2_1
     - live_sample
     - the OR tree, u_scheduler.stage1_valid
     - beside the amplitude registers
   * - 1 sg13g2_buf_2
     - drives live_sample to both tables, about 0.23 mm each way; the AND2
       drives the 0.7 mm to it
     - live_sample
     - halfway between the two muxes
   * - 2 sg13g2_mux2_1
     - each table's enable
     - live_sample, the old enable (which is idle_enable when the table is
       idle), and the nearest net of either polarity that carries
       u_scheduler.active_table and can take one more load
     - in the row below the table's A_MEN pin
   * - none
     - target enable
     - the OR input that carried issue_fresh is moved to
       u_corrector.read_enable
     - unchanged

That makes 9 cells. The ceiling on cells_added in the ECO's sign-off is 12,
which leaves room for an antenna diode on each of the three long new nets.

flow/eco.tcl finds every object by query: the enable pins by macro instance and
pin name, the gates behind them through any repair buffers and inverters, and
the registers by their RTL names. It stops if a gate or register is not found
once. It removes the fill cells, holds every start cell, makes and connects the
new cells, legalizes them alone, destroys the wires of every net whose pins
changed, routes those nets again, repairs antennas on them with a margin of 20%
below the limits while every other net is held, refills, routes in detail and
writes the database, the DEF and the netlist. Every net that gains a load
keeps Liberty's fanout limit of 8, or the script stops. The detailed route
may move a few neighbouring wires, a clock net among them, to clear its
shorts; the holds cover only the antenna repair. make then lists the cells
added, removed, moved and resized and the nets routed anew, from the two DEFs
(build/drongo_awg_eco1/final/eco_changes.txt), with the nets that the router
moved on its own and the clock nets among them apart; a start cell moved or
removed fails that step. The clock check of make signoff judges any effect on
the tree.

New enable timing
~~~~~~~~~~~~~~~~~

The enables are functions of clk_dsp registers of the cycle before the SRAM's
clock edge, as in release 1.1. In release 1.1 the A_MEN slack is 3.25 and 2.32
ns (tables 0 and 1) and 2.97 ns (target) for setup at the slow corner, and
0.34, 0.58 and 0.36 ns for hold at the fast corner (scripts/eco_pin_slack.tcl on
run r07_release). The new table path runs from an amplitude register through
two OR4 levels, the AND2, about 0.5 mm of wire with the buffer, and the mux.
At the slow corner each OR4 takes about 0.5 ns and the mux about 0.3 ns, so
setup is expected to keep more than 1.5 ns. The select keeps its path with the
mux added, so its hold slack grows by about the mux's delay. The target's new input
comes from a register about 0.13 mm from the OR gate, as the old one did. No
new path comes from a port, from clk_cfg or from a synchronizer.

Expected power
~~~~~~~~~~~~~~

The figures below are sign-off's per-instance power of release 1.1 (run
r07_release, typical corner, workload run) and the pin activity of that run:
78,689 clk_dsp cycles with 99 passes (98 updates, 1 publish) and 32,255
nonzero DAC samples of 78,670 compared. The kit's typical Liberty gives 36.0 pJ
for a read of the 512 x 32 macro and 42.3 pJ for a write. The power check
weighs these by the pins' state, which gives 31.7 and 31.9 pJ for each enabled
cycle of tables 0 and 1 (3.566 mW at an enable duty of 0.938, and 2.711 mW at
0.708). The writes of the idle table (duty 0.319 and 0.325) stay. live_sample
is high in 41% of the cycles: the four pulses cover 4 x 75 of each 600-cycle
turn while the loop runs, and none is enabled during the setup. The patched
RTL's workload run enables table 0 in 42,298 cycles and table 1 in 40,736
(duties 0.538 and 0.518; table 0 is the active one through the setup). Only
the removed reads are priced: the energy per enabled cycle times 36.0 pJ over
the table's mean access energy from its mix of reads and writes (38.1 and 38.9
pJ), which gives 30.0 and 29.5 pJ a read and leaves the writes as they are.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - release 1.1, workload, typical corner (run r07_release)
     - 36.69
   * - table 0: reads removed in 0.400 of the cycles
     - -1.44
   * - table 1: reads removed in 0.190 of the cycles
     - -0.67
   * - target: 512 of its 50,950 enabled cycles were the publish's reads
     - -0.01
   * - nine new cells
     - +0.01
   * - expected
     - about 34.6
   * - goal
     - at most 35.7

The first version of this estimate split the live reads between the tables by
their release 1.1 active shares and priced each enabled cycle at the whole
instance power, which gave 34.4 mW (design review, ECO-01). While no table is
read, the stage 3 rows that come from the table word hold their value, but the
rows from read_fraction, which follows pulse 3's phase in every cycle, keep
toggling; this estimate leaves both out.

Measured
~~~~~~~~

Sign-off's power check of the ECO layout (run r08_release, typical corner,
workload run) gives 34.76 mW: the tables take 2.084 and 2.008 mW (-1.48 and
-0.70 mW) and the target 1.376 mW (-0.01). The combinational part rose by 0.24
mW, in the stage 3 adders, which now see the last live word times a changing
read_fraction between pulses. The 9 cells sit where the plan put them, no
start cell moved, and the A_MEN slack is 3.055, 2.221 and 2.971 ns for setup
at the slow corner and 0.401, 0.599 and 0.295 ns for hold at the fast corner
(tables 0 and 1, target). Every other figure of release 1.1 stands.

ECO 2: release 2.1
------------------

Release 2.1 lets software see that the corrector has driven the drive
accumulator into its limit, where the waveform stops following the target. It
is made as a metal-only ECO on the routed database of release 2.0, from the
spare cells alone (section Spare cells), and needs a new register, the hardest
case that the spares were planned for. rtl/, tb/, constraints/ and the flow
that builds release 2.0 stay as they are, so make still rebuilds release 2.0's
routed database, and two patches in eco/ give the change to a copy of the RTL
and the testbench in build/drongo_awg_eco2/src. Release 3.0 took the patched
RTL and testbench into rtl/ and tb/, so this section describes release 2.1 as
built from its commit (03fdb65), where eco/ and the ECO stage stand.

Register changes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - release 1.0 to 2.0
     - release 2.1
   * - ID (0x000)
     - [15:8]
     - version 1
     - version 2
   * - STATUS (0x003)
     - [10]
     - reads 0
     - drive_clipped: sticky, write 1 to clear

drive_clipped follows the rules of STATUS[1:0]. It is set on the clock edge
after a cycle in which an update pass computes a drive entry whose 24-bit sum
overflows and is clipped (drive_next in the corrector's stage 4), which is one
cycle before that entry is written. A publish pass writes no drive entry and
never sets it. A register write to STATUS with bit 10 set clears it, a set in
the same cycle wins, and rst_dsp_n clears it. Every other register, the DAC,
capture and table results are those of release 2.0 in every cycle.

In the RTL the corrector gives drive_clip_event = stage3_output &
!pass_publish & (drive_sum[24] != drive_sum[23]) to the register bank, which
holds drive_clipped beside the other sticky bits, reads it at STATUS[10] and
has VERSION = 2.

Taps
~~~~

The ECO takes every signal that it needs from nets of the routed netlist,
found by query. A register's own net is found by its RTL name, and a net that
carries a combinational function is found by that function:
scripts/eco_taps.py reads the routed netlist and the cells' Liberty functions,
walks the fan-in cone of the registers named below, and evaluates every net
whose leaves are the given register outputs, over every pattern of them where
there are 20 or fewer. The overflow has 48 leaves and is judged on 8,192
patterns, half of them random and half sums within one of a limit, where
every carry decides the result, so that a net that loses a long carry cannot
pass (design review, EC2-06). Each net that
equals the function or its complement is listed with its polarity and its
load count. A tap that no net carries stops the ECO.

.. list-table::
   :header-rows: 1

   * - tap
     - function
     - searched in the cone of
     - found in release 2.0
   * - clip
     - drive_read_data + stage3_delta overflows 24 bits
     - u_corrector.stage4_drive[*]
     - the saturation select, in true and inverted form (three nets)
   * - pass_write
     - stage3_output & !pass_publish
     - u_corrector.stage4_write
     - its D net
   * - status_clear
     - a register write to STATUS (busy, the synchronized request,
       exec_write and exec_address == 0x003)
     - u_register_bank.overrun_sticky
     - the clear decode of STATUS[1:0], inverted
   * - register_read
     - the execution of a read of a register outside the memories (execute,
       exec_write low, no memory address)
     - u_register_bank.read_data[*]
     - one net, true form
   * - status_address
     - exec_address == 0x003
     - u_register_bank.read_data[*]
     - two nets, true form only
   * - id_address
     - exec_address == 0x000
     - u_register_bank.read_data[*]
     - four nets, both forms
   * - read_data_8, 9, 10
     - the next value of read_data[8], [9] and [10]
     - their D pins
     - their D nets

The ECO stage (flow/eco2.tcl) takes the tap's net of the wanted polarity that
drives nearest the place of the change and has fewer than 8 loads (the Liberty
fanout limit), or else the other polarity through a spare inverter.
exec_wdata[10] and the reset come from the nearest net that carries the
register through buffers, as in ECO 1 (nearest_carrier).

Netlist change
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - near
   * - and2
     - clip_set = pass_write & clip
     - the clip tap, in stage 4
   * - flop
     - drive_clipped, D = flag_next
     - the clip tap
   * - mux2
     - flag_next = clip_set ? clip_set : flag_hold, the OR of the set and the
       held value
     - the clip tap
   * - mux2
     - flag_hold = flag_keep ? drive_clipped : 0, the 0 input left on its hold
       net
     - the clip tap
   * - inv, nand2
     - flag_keep = !(status_clear & exec_wdata[10])
     - the clear decode
   * - and2
     - id_read = register_read & id_address
     - read_data[10:8]
   * - and2
     - status_read = register_read & status_address
     - read_data[10:8]
   * - mux2
     - read_data[8] D = id_read ? 0 : old D
     - read_data[10:8]
   * - or4
     - read_data[9] D = old D | id_read, two inputs left on the hold net
     - read_data[10:8]
   * - mux2
     - read_data[10] D = status_read ? drive_clipped : old D
     - read_data[10:8]

That is 11 spares: 3 and2, the flop, 4 mux2, inv, nand2 and or4. A read_data
register loads register_value when a read of a register executes, 0 when a
write executes, and the SRAM word two cycles after a memory read. The new
terms are gated with register_read itself, so they change only the first
case, and the register's next state equals the patched RTL's for any state
of the transfer registers, reachable or not, which is what sign-off's
register-by-register proof needs. An earlier version gated them with
exec_write low alone, which is enough in every reachable state but not in the
proof (design review, EC2-01). The ECO takes the nearest free spare of each
kind to the place named, so on release 2.0 it takes the and2, the flop and
two mux2 of group 13, the inverter, the nand2 and an and2 of group 16, and
the rest from group 12.

Spare flop
~~~~~~~~~~

Its clock pin joins the nearest clk_dsp leaf net that no clock gate drives and
that has fewer than 8 sinks. flow/eco_queries.tcl (ungated_leaf) walks the
tree from the clk_dsp port through buffers and inverters alone, so a leaf
behind a gate is never a candidate (design review, SP-04). Release 2.0 has 605
clk_dsp register leaves: 217 gated and 388 ungated, of which 384 have room.
RESET_B joins the nearest net that carries the reset synchronizer's output,
found through overrun_sticky's reset, so the flag is 0 after rst_dsp_n. SCE and
SCD stay on the hold net, so the flop is in no scan chain. Its leaf runs in
shift, and every shift clock loads its functional next state from whatever the
chains pass through the registers of its cone. From random contents that sets
it in about 6% of the cycles and clears it in none, so after a load it is
practically always 1 (design review, EC2-02). The scan notes list it as a
register outside the chains that is clocked in shift. Holding it in shift
would take SCE to a scan_en leaf and SCD to its own Q, which the ECO leaves
out: the value after a load is still unknown to the tester.

Timing
~~~~~~

No new path comes from a port or from clk_cfg. The clear path and both read
terms start, like release 2.0's execute, at the request synchronizer's last
stage (u_request_sync.settled) and add no crossing. The set path leaves the
stage 4 adder at the saturation select, which exists in release 2.0's
netlist, so the stage 4 logic is not lengthened, and it ends at the flag,
which is no stage register. It gains the and2 and a mux2, and the clip and
pass_write tap nets grow by 125 and 147 um to reach group 13, which took
0.135 ns from stage4_drive[0]'s setup. The stage's worst path
(stage4_sample[13]) is 1 ps longer, and the spread of the stages stays 0.526
ns. The clear term crosses 0.47 mm from the clear decode to the flag, and the
read path carries the flag 0.26 mm back to read_data[10]. The longest routed
wire is the exec_wdata[10] carrier (583 um after the ECO, 557 um before). An
unbuffered _1 cell drives at most about 90 fF, with about 0.5 ns of slew at
the slow corner, within Liberty's limits.

The ECO layout (run r10_release, scripts/eco_pin_slack.tcl on the ECO's own
extraction) gives these slacks at the new endpoints, against release 2.0's:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow, ns
     - hold, fast, ns
   * - flag D
     - 2.038
     - 0.378
   * - read_data[8] D
     - 1.378 (2.232)
     - 0.422 (0.273)
   * - read_data[9] D
     - 1.120 (1.702)
     - 0.474 (0.304)
   * - read_data[10] D
     - 1.180 (1.959)
     - 0.338 (0.329)

read_data[9] is now the block's worst setup endpoint at the slow corner: the
flow's final timing gives 1.119 ns, against release 2.0's 1.132 ns at
u_capture.bank_read_data. Its path gained the or4 and about 390 um of wire to
and from group 12, where the old D net was 13 um (design review, EC2-03). The
flag's leaf gives its clock edge at 0.646 ns at the fast corner, earlier
than read_data[10]'s 0.716 ns behind the read clock gate, so the earlier
launch takes 70 ps from the read path's hold, which keeps 0.338 ns (EC2-07).
The leaf's seven other sinks see their edge 13 ps later at the slow corner
and 6 ps later at the fast corner with the flag's load and wire.

Masks
~~~~~

No cell moves, so the base layers (active, poly, contacts and below) are
unchanged. Every pin of a standard cell is on Metal1, so each new or rerouted
net changes Metal1 and Via1, and the long nets use the routing layers up to
Metal5. The ECO changes Metal1 to Metal5 and Via1 to Via4: nine masks.
TopVia1, TopMetal1, TopVia2 and TopMetal2, which carry the power grid and the
chip's straps, are unchanged. A trial that routed the ECO's nets on Metal2 and
Metal3 alone still changed Metal4 and Metal5, because two nets that gained or
lost a pin (a tap net and a hold net) lose their old wires there, so it saves
no mask.

Expected power
~~~~~~~~~~~~~~

The flag's clock pin toggles at 120 MHz and its inputs almost never. The
typical Liberty gives the sg13g2_sdfrbpq_1 about 0.03 pJ of internal clock
energy a cycle and 3 fF of clock pin, about 0.004 mW with the leaf's extra
15 um of wire. The gates
switch only on register transfers and clipped entries. We expect release
2.0's 34.37 mW plus about 0.01 mW, and the goal of the ECO's sign-off is at
most 34.5 mW.

Speed grade: release 3.0
------------------------

Release 3.0 is release 2.1's function laid out again for clk_dsp at 7.143 ns
(140 MHz) at the slow corner, in release 1.0's outline, pins and pin order, so
that it drops into the chip's floorplan unchanged. The RTL is release 2.1's,
with STATUS[10] in the RTL (section ECO 2), and no function or latency
changes. Every other figure of this specification stays in ns or cycles.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0
   * - clk_dsp, func
     - 7.143 ns at slow, 1.08 V, 125 C; uncertainty 0.25 / 0.05 ns; 5% derates
       on cells and nets. The SDC sets the period once (dsp_period), and each
       bound of one clk_dsp period takes it.
   * - clk_cfg and shift
     - 33.333 ns and 50 ns, unchanged
   * - port budgets
     - ADC 3.8 ns and DAC 4.2 ns against the pin, tmr 3.3, cfg 13, scan 10
   * - clk_dsp insertion and skew
     - at most 2.7 ns, skew at most 0.6 ns over all sinks, SRAM clock pins
       included
   * - stage spread
     - at most a fifth of the period, 1.429 ns
   * - latencies
     - marker to DAC 7 cycles, update at most 600 cycles, capture to table at
       most 14, and every latency at the ports as the locked bench holds them
   * - outline
     - release 1.0's die, outline, pins and pin order
   * - spares, antennas, IR drop
     - 1% to 3% spares with a 250 um reach, strict antenna ratio at most 180,
       static drop at most 3%
   * - power on the workload, typical corner
     - at most 40.5 mW: release 2.1's 34.38 mW times 140/120, plus 1%

Where 2.0 stood
~~~~~~~~~~~~~~~

Release 2.0's routed database, timed unchanged at 7.143 ns (run r11), fails
only at the slow corner in func mode, and only on setup: 77 2P reads (worst
-0.058 ns), 25 reads of playback table 1 (-0.037 ns) and two filter paths in
the corrector (-0.028 ns). Hold, recovery, removal, the paths into the macros,
the converter ports and the clock-gate enables are met at every corner. The
grade is therefore a matter of the SRAM read paths.

SRAM read budget
~~~~~~~~~~~~~~~~

A read launches at the SRAM clock pin and ends at a read register placed under
the macro's output pins. The clock to output below is the kit's slow Liberty
at a clock slew of 0.11 ns and 5 fF of load, the load of one register pin and
a short wire. The read register is sg13g2_sdfrbpq_1, whose setup behind an
SRAM output was 0.32 ns in run r11.

.. list-table::
   :header-rows: 1

   * - slow corner, ns
     - 1P 512x32 (tables)
     - 1P 512x16 (target)
     - 2P 512x32 (banks, drive)
   * - clock to output
     - 6.43
     - 6.30
     - 6.61
   * - with the 5% derate
     - 6.75
     - 6.62
     - 6.94
   * - setup and uncertainty
     - 0.57
     - 0.57
     - 0.57
   * - path without a lead
     - 7.32
     - 7.19
     - 7.51
   * - lead needed against the read register
     - 0.18
     - 0.05
     - 0.37
   * - on-chip variation on the two clock branches, less the reconvergence
       credit (0.134 - 0.087 ns on run r12's worst 2P read)
     - 0.05
     - 0.05
     - 0.05
   * - lead over the read register needed
     - 0.23
     - 0.10
     - 0.42

A read sees the SRAM pin's lead over the register mean plus the read
register's lag behind it. The skew limit of 0.6 ns bounds that sum, since it
counts from the earliest SRAM pin to the latest register, so both are planned
together, at the slow corner on the routed layout:

.. list-table::
   :header-rows: 1

   * - share of the 0.6 ns skew
     - plan
   * - SRAM clock pins before the register mean
     - 0.30 to 0.53 ns (clock check); aimed at 0.39 ns for a 2P macro and
       0.34 ns for a 1P macro at the tree
   * - read registers after the mean
     - at most 0.14 ns at the tree
   * - every other register, the converter and port registers among them
     - within 0.08 ns of the mean, as the tree builder balances them
   * - routing
     - what is left, about 0.04 ns; routing moved single leads by -0.02 to
       +0.10 ns in the trials of run r12

With a 2P lead of 0.39 ns and a lag of 0.14 ns a 2P read sees 0.53 ns against
the 0.42 ns it needs, and the 1P reads see more than they need. The port
registers sit within 0.1 ns of the mean, inside sign-off's 500 ps, and no
[[timing.offset]] entry is needed.

Releases 3.0 to 4.0 made both after the tree was built (flow/cts.tcl), by
query and without any value typed in for an instance, as below; release 4.1
builds them as branches instead (section SRAM clock branch):

- each SRAM clock pin gets a leaf buffer that drives SRAM pins alone, copied
  from its leaf where that leaf clocks registers too;
- the leaf is tried on each clock buffer size, and where no size gives the
  lead, on the nearest nets of the ungated clk_dsp tree that have room under
  the fanout limit of 8 and are clocked early enough, placed beside that net's
  driver, so that the long wire hangs on the leaf and not on the registers
  below that driver;
- the first place where a size gives a lead in the range of the macro kind,
  with placement parasitics, is kept, with the size nearest the aim: 0.36 to
  0.42 ns, aim 0.39, for a 2P macro, and 0.30 to 0.38 ns, aim 0.34, for a 1P
  macro (flow/settings.tcl); pins that a later move pushed out of range are
  placed again, in up to three passes;
- the read registers are found from each macro's output pins, through the
  buffers and inverters that placement's repair put there; where their leaf
  clocks other registers too, they get a buffer of their own below it, and
  the size whose latest read register lags the mean by at most 0.14 ns, and
  by most, is kept. A leaf that clocks read registers alone is resized the
  same way.

The lead costs the paths into the macros what it gains the reads. Their worst
setup slack was +0.86 ns in run r11, at a lead of 0.21 to 0.40 ns, against a
setup of up to 0.63 ns at the macro inputs, and +1.23 ns at a lead of 0.53 ns
in a trial (the placement moved), so they can spare it. The early clock eases
their hold. From the macro to its read register, hold at the fast corner has
the macro's clock to output (2.3 ns) against a lead under 0.25 ns (+1.95 ns in
the same trial). The paths that start at a read register lose its lag, up to 0.14 ns,
which setup repair sees, since the lag is made before it.

Converter ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path, slow corner unless named
     - budget
     - run r11 (release 2.0 at 7.143 ns)
   * - DAC output: insertion, clock to output, output buffer and wire, with the
       derates
     - 7.143 - 4.2 - 0.25 = 2.693 ns
     - +0.247 ns at an insertion of 1.69 ns
   * - ADC setup against the pin
     - 7.143 - 3.8 - 0.25 plus the insertion, less the setup
     - +1.537 ns
   * - ADC hold at the fast corner, against an insertion of 0.72 ns
     - minimum input delay 0
     - +0.315 ns

The converter registers stay where release 2.0 had them, beside the east pins,
the DAC registers with only an output buffer behind them and the ADC rank
behind the input buffers. The DAC budget of 2.693 ns leaves an insertion of
about (2.693 - 0.585) / 1.05 = 2.0 ns at most to the DAC registers at the slow
corner, below the 2.7 ns limit, so the DAC sets the tighter bound. The
converter registers hang on ordinary leaves of the ungated tree, within the
register spread, so the DAC keeps its margin only while its register is not
clocked late.

Stage table
~~~~~~~~~~~

The budget of each stage is the period less the uncertainty, the launching
register's clock to output and the capturing register's setup, about 6.2 ns at
the slow corner. The worst path of each unit at 7.143 ns on release 2.0's
layout (run r11):

.. list-table::
   :header-rows: 1

   * - unit
     - stages
     - worst slack at 7.143 ns
   * - u_phase
     - input, stage1 (front end)
     - +0.057
   * - u_scheduler
     - stage1
     - +0.027
   * - u_playback
     - stage3, stage4, DAC register
     - +0.408
   * - u_capture
     - ADC rank, bank write
     - +0.332
   * - u_corrector
     - stage1 to stage4, filter taps
     - -0.028 (filter tap, stage1_error to stage2_sum)
   * - u_register_bank
     - execution, read mux
     - +0.054

Every stage fits: the two filter paths miss by 28 and 14 ps, which setup
repair aimed at the new period closes, so no RTL change is needed and every
latency stays. The repair margin stays at 0.85 ns. At 8.333 ns it was chosen so
that repair reached every path under release 1.2's worst slack. At 7.143 ns it
makes repair reach every logic path within 0.85 ns of the period, so that no
logic path comes near the SRAM reads, which repair cannot shorten. The trials
of run r12 with that margin stayed under the power goal (39.43 mW).

Reset hold-off and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port's hold-off after rst_dsp_n holds while 2Tc + d < 11T
(interface note, section Resets), with T the clk_dsp period, Tc the clk_cfg
period and d = 5.6 ns of fixed delay. Since d does not scale with T, the ratio
limit moves with the grade: at 7.143 ns, Tc < (78.573 - 5.6) / 2 = 36.486 ns,
so clk_cfg may run as slow as 27.41 MHz, and clk_dsp at most 5.108 times as
fast as clk_cfg. At the other end clk_cfg runs at most at half the clk_dsp
frequency (interface note, section Resets). At 140 and 30 MHz the ratio is
4.67, a margin of 8.6% on clk_cfg (22.6% at 120 MHz). The probe
(make check-reset-holdoff) runs clk_dsp at 7.143 ns in two forms (interface
note, section Resets). Without delays it runs the whole design with clk_cfg at
33.333 ns on four phases, at 30.303 ns and at 36.486 ns, and finds a fault only
beyond about Tc = 6T. With d on the handshake, a minimum reset that loses a
cycle to its synchronizer and the old acknowledge's capture placed 0.5 ps
before its clear arrives, it passes at the bound and fails 1 ps beyond it, for
d = 5.6 ns (36.486 ns) and for the measured d = 4.58 ns (36.996 ns). The
derivation and the probe agree.

The two-flop synchronizers resolve for one clk_dsp period less the first
stage's clock to output and the second stage's setup, about 7.143 - 0.8 - 0.35
= 6.0 ns at the slow corner. The kit gives no metastability figures, so we
assume a resolution time constant of 0.1 ns and a window of 0.05 ns, both
pessimistic for a 130 nm flop at 1.08 V. With the request toggling at most at
30 MHz into 140 MHz, MTBF = exp(6.0 / 0.1) / (0.05 ns x 140 MHz x 30 MHz) =
about 5e20 s (estimate). A resolution constant of 0.2 ns would give about
5e7 s, so the figure rests on that constant.

Measured
~~~~~~~~

On the release layout (run r13_release), at the slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - built
   * - setup slack, func; hold slack, fast
     - met
     - +0.056 ns (the drive memory's read); +0.041 ns
   * - SRAM clock pins before the register mean
     - 0.30 to 0.53 ns
     - 0.358 to 0.423 ns
   * - read registers after the mean
     - up to 0.14 ns at the tree
     - up to 0.141 ns
   * - skew over all clk_dsp sinks
     - at most 0.6 ns
     - 0.564 ns
   * - 2P, 1P 512x32 and 1P 512x16 reads, worst slack
     - met
     - +0.056, +0.131 and +0.373 ns
   * - DAC output; ADC setup; ADC hold at fast
     - met
     - +0.436; +1.377; +0.353 ns
   * - stage spread
     - at most 1.429 ns
     - 1.184 ns
   * - power on the workload, typical, 140 MHz
     - at most 40.5 mW
     - 39.83 mW

Power
~~~~~

The clock tree, registers and SRAMs switch 140/120 times as often and leakage
stays, so the estimate is 34.38 x 140/120 = 40.11 mW on the workload at the
typical corner, with the workload run at the grade's period (the bench's
period_ns). The goal is 40.5 mW, that estimate plus 1%.

Compact outline: release 4.0
----------------------------

Release 4.0 is release 3.1's design in a smaller die: the same RTL, function,
testbench, clocks, modes, constraints, port budgets, pin names, pin edges and
pin order, for clk_dsp at 7.143 ns. Release 3.1's core was 55% filled, and the
east half of its logic band was sparsely placed (run r14), so we plan the
outline from release 3.1's final layout. The goal is a die of at most
1,885,000 um2, 20% below the ceiling of 2,356,000 um2, at 1.6:1.

The requirements fix the outline at 1.6:1 and 53% utilization of the first
placement. That is release 3.1's outline, and its 2,356,000 um2 stays the
ceiling of every release. Release 4.0 departs from the 53% on purpose: at the
goal's area the same cells and macros fill 66.4% of the core at the
floorplan, and no outline at 53% can meet the goal.

Area budget
~~~~~~~~~~~

scripts/area_budget.py (make area-budget) sorts every instance of a final DEF
by kind. On release 3.1's final layout, which rebuilds release 3.0's byte for
byte, it gives:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area, mm2
   * - function cells (3,771 flops of 0.240 mm2 among them)
     - 30,016
     - 0.490
   * - clock trees, SRAM leaves, read register lags, 9 clock gates
     - 661
     - 0.013
   * - scan-enable tree
     - 454
     - 0.003
   * - port buffers
     - 160
     - 0.001
   * - hold buffers
     - 926
     - 0.013
   * - repair buffers and inverters
     - 4,763
     - 0.033
   * - input antenna diodes
     - 108
     - 0.001
   * - tie cells
     - 1,201
     - 0.009
   * - spare cells with their hold cells
     - 750
     - 0.011
   * - standard cells, without fill
     - 39,039
     - 0.573
   * - macros (3 x 2P 512x32, 2 x 1P 512x32, 1P 512x16)
     - 6
     - 0.657
   * - macros with their 40 um halos and 12 um pin bands
     -
     - 0.750

The first global route of run r13 used 264,231 of 1,275,944 tracks (20.7%;
Metal2 30.7%, Metal3 25.5%, Metal4 19.6%, Metal5 16.3%), 2,581,062 um of wire,
with the layer adjustments of section Pins. The logic therefore needs about
0.57 mm2 of rows and about 0.26 million tracks, and the keep-outs about
0.75 mm2. A core of 1.76 mm2 leaves about 1.0 mm2 of rows, which the final
cells fill to 57%, and about 0.95 million adjusted tracks, of which the same
demand uses about 28%. Neither is near what the rows and tracks hold, so we
take the largest die at the goal and judge it at placement and global route
(run r15).

.. list-table::
   :header-rows: 1

   * - item
     - release 3.1
     - release 4.0
   * - rows
     - 309 (3.78 um)
     - 275
   * - core
     - 1900.80 x 1168.02 um, 3,960 sites
     - 1695.36 x 1039.50 um, 3,532 sites (0.48 um)
   * - core margin
     - 20.16 um (x), 22.68 um (y)
     - the same; 20.255 um on the east, where the die width rounds to the
       0.005 um grid
   * - die
     - 1941.41 x 1213.38 um, 2,355,668 um2
     - 1735.775 x 1084.860 um, 1,883,073 um2 (1.6000:1)
   * - utilization at the floorplan (cells with scan flops, and macros, over
       the core)
     - 53.0%
     - 66.4%
   * - cells over the free rows at the start of placement
     - 36%
     - 51.5% (target density 0.62)

Release 4.0 has 275 rows. 276 rows would give a die of 1741.825 x 1088.640
um, 1,896,220 um2, over the goal.
flow/settings.tcl holds the row count (core_rows) and the planned utilization,
which the floorplan check holds within 1.5 points.

Macro arrangement
~~~~~~~~~~~~~~~~~

At 1695 um the south row of release 3.1 (a free corner of 200 um, the target
memory, two capture banks and two 40 um channels, 1,688 um) no longer fits.
The north row keeps the drive memory and both playback tables (1,559 um). The
target memory moves to a west column: it is written from the register bank,
whose cfg_* pins are on the west edge, and read by the corrector, so it stands
on the west core edge over the clock corner, mirrored so that its pins face
the band. The kit's macros allow the symmetries X, Y and R90; we use N and FS
only, so that the macros' Metal4 supply pins stay vertical under the Metal5
macro straps.

.. list-table::
   :header-rows: 1

   * - macro
     - users
     - place, um
     - orientation, pin face
     - neighbours
   * - drive memory (2P)
     - corrector writes (B) and reads (A)
     - (20.16, 839.16), north-west
     - N, south
     - 136.3 um gap to table 0, over the tmr_* pins and the scheduler
   * - playback table 0 and 1 (1P)
     - playback reads, corrector and register bank write
     - (841.92, 869.40) and (1298.88, 869.40), north-east
     - N, south
     - 40.3 um channel between them, table 1 on the east core edge
   * - capture bank 0 and 1 (2P)
     - capture reads and writes, corrector reads
     - (303.84, 22.68) and (1029.60, 22.68), south
     - FS, north
     - 40.3 um channel between them, bank 1 on the east core edge
   * - target memory (1P 512x16)
     - register bank writes, corrector reads
     - (20.16, 143.64), west column
     - FS, north
     - 46.9 um channel to bank 0; 21 rows of clock corner (79.4 um) under
       its 40 um halo

Halos stay 40 um on the faces inside the core and 12 um on the pin face. The
clock corner is 283.7 um wide and 79.4 um high, of which bank 0's halo leaves
243.7 um for cells: the clock roots, the reset synchronizers, the buffers and
diodes of the south pins and one spare group. The band between the pin edges
is 573 um high under the drive memory (y = 254.45 to 827.16 um) and 603 um
under the tables, against 725 um in release 3.1. West of bank 0's halo
(x < 297 um) it starts above the target memory's pin band and is 480 um high. The read
registers stand in the pin bands. Global placement prices a wire by its
bounding box and sees no macro in the way, so in the first layouts it put
seven of the target memory's sixteen read registers in the clock corner under
the macro, 250 to 310 um of routing from their pins (review RC-03). After
global placement a read register more than 50 um from its pin is moved back
behind it (flow/read_registers.tcl), and the floorplan check holds every read
register within 70 um of its pin. On run r16 the worst distances are 18.8 um
(capture banks), 23.7 um (drive memory), 26.9 um (target memory) and 32.6 um
(tables), as in release 3.1 (at most 37 um), so the read paths keep release
3.1's wire.

Pins
~~~~

flow/pins.tcl places the pins from release 3.1's plan (flow/pin_plan.tsv, read
off release 1.0's layout). Each edge keeps its pins, their order and their
spacing. East and north pins move out to the new die edges. The cfg_* group
slides down the west edge to the middle of the band above the target memory,
and the tmr_* group slides west to the middle of the gap between the drive
memory and table 0, in whole routing tracks. The south group (clocks, resets,
scan) and the east group keep their coordinates, since the clock corner and the
south row's pin edge did not move.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - release 3.1, um
     - release 4.0, um
   * - south, clocks and resets within 40 um of the core corner, then scan
     - 22
     - x = 56.64 to 192.00
     - x = 56.64 to 192.00
   * - west, cfg_*
     - 79
     - y = 726.60 to 912.24
     - y = 494.34 to 679.98
   * - north, tmr_*
     - 33
     - x = 918.72 to 1047.36
     - x = 709.44 to 838.08
   * - east, adc_* low and dac_* high
     - 32
     - y = 294.00 to 729.96
     - y = 294.00 to 729.96

make read-views compares the hand-off LEF with release 3.1's pins (release
1.0's table): same names, directions, layers and shapes, same edge and the same
order along it, at new positions.

Power grid
~~~~~~~~~~

The grid of section Power grid is kept: TopMetal1 straps of 4 um, VDD and VSS
alternating 39.36 um apart (21 VDD and 22 VSS straps over the new core), Metal5
core straps of 2 um in pairs every 75.6 um, and Metal5 macro straps every
15.12 um. The chip's TopMetal2 straps, a pair every 200 um, cross the block's
TopMetal1 at 105 VDD and 110 VSS points (signoff/drongo_awg.power.toml, written
by the flow). The block's current is release 3.1's (about 33 mA per rail at
40 mW), over 43 straps instead of 48, so we expected the drop to stay near release
3.1's 0.07% (0.84 mV), far below 3% (36 mV). Sign-off's IR check on run r16
measured 0.66 mV (0.055%) on VDD and 0.63 mV on VSS. The block draws no TopMetal2 shape,
which the TopMetal2 check (TM2.bR) measures on the GDS as before.

Timing
~~~~~~

The floorplan changes wires, not logic depth: the read registers keep their
distance from the pins, and the longest port paths get shorter (the band is
206 um narrower). The SRAM clock leads and the read register lags are found
again by query on the new tree. Run r15's trials showed that leads measured
on placement wires came out 0.03 to 0.10 ns longer once routed, where a small
leaf drives a long wire, which the skew limit (0.6 ns over all sinks) cannot
spare. So:

- The tree step (flow/cts.tcl, flow/sram_clocks.tcl) gives each SRAM clock pin
  a leaf of its own (review RC-01), and tries the sizes on every ungated tree
  net with room and an early enough driver, nearest first, with the leaf
  beside the driver or a quarter or half of the way to the pin. Port B of a 2P
  macro only writes, so it gets a short range of its own.
- The global route stage measures both again on its own wires, in a round that
  may move leaves and, after the incremental route, a round that only resizes
  them (flow/global_route.tcl). The lag is capped so that the longest lead and
  the latest register stay inside 0.57 ns.

.. list-table::
   :header-rows: 1

   * - lead, ns before the register mean, slow
     - least
     - aim
     - most
   * - 2P read clock (port A), at the tree / on the global routes
     - 0.36 / 0.34
     - 0.39 / 0.37
     - 0.42 / 0.40
   * - 1P clock, both stages
     - 0.30
     - 0.34
     - 0.38
   * - 2P write clock (port B), both stages
     - 0.30
     - 0.33
     - 0.36
   * - routed, every SRAM clock pin (clock check)
     - 0.30
     -
     - 0.53

The 2P read budget of section Speed grade holds with the new wire: 7.143 ns
less 0.25 ns of uncertainty, the 2P clock to output (6.94 ns at slow) and the
read register's setup (0.31 to 0.33 ns) leaves -0.38 ns, which the lead and the
lag make up. On run r16 the read leads are 0.329 to 0.421 ns, the latest
register is 0.166 ns after the mean, the skew over all sinks is 0.587 ns and the worst read (a
capture bank 0 read, lead 0.345 ns) has +0.021 ns. Nothing in the steps holds
lead plus lag at a floor (review RC-02); the trial that raised the 2P range to
0.40 to 0.44 ns found no tree net early enough for the capture banks (run
r15, t15), so the margin is what the routed layout gives and sign-off judges
it. The DAC output path, from the DAC register to
its pin on the east edge, keeps its budget of 2.693 ns from the clock pin: on
run r16 its worst setup slack against the pin is +0.608 ns at the slow corner
(release 3.0: +0.436 ns), and the ADC inputs have +1.361 ns. The stage table of section Speed grade is kept with
every latency, and check-stages measures its spread on the routed layout
(1.14 ns of 1.429 ns on run r16). The register port's hold-off delay d is
4.30 ns on run r16 (make holdoff-delay), under the 5.6 ns that the interface
note's bound assumes, so the slowest clk_cfg of 36.486 ns at 140 MHz and the
bench runs at it stand.

Release 4.1 replaces these lead and lag steps with the branches of section
SRAM clock branch, on the same outline; the figures above are release 4.0's.

Spare cells
~~~~~~~~~~~

flow/spares.tcl tiles the new band with the fewest groups whose half pitches
add up to the reach less 20 um, and adds a group for each pocket still
uncovered. Run r16 has 3 x 7 groups over the band (x = 20 to 1715 um, y = 257
to 854 um) and two pocket groups, at the clock corner (140, 62 um) and in the
tmr_* gap (775, 965 um): 23 groups of 575 cells (8,430 um2), that is 437
spares and 138 hold cells. The spare check counts the spares as 1.42% of the
30,703 function cells that sign-off counts, inside 1% to 3%, and finds the
worst point of the rows 224.3 um from a group's centre, inside the 250 um
reach.

SRAM clock branch: release 4.1
------------------------------

Release 4.1 is release 4.0 with the SRAM clocks and the read register clocks
built to a plan, for setup slack of at least +0.08 ns at sign-off. Release
4.2 sets the same branches again on their routed wires, with floors derived
again (section Skew margin). The RTL,
bench, outline, floorplan, macro placement, pins, power grid, SDC and port
budgets are release 4.0's. Release 4.0's leads were found by a search over
existing tree nets (design review R41-1): its reads had +0.021 to +0.048 ns
(2P) with leads from 0.316 to 0.421 ns, and nothing held a read's lead plus
lag to a floor (RC-02).

Where 4.0 stood
~~~~~~~~~~~~~~~

On release 4.0's routed layout (run r16's DEF and SPEF, make timing-classes
with CLASS_DEF on that layout and SLACK_LIMIT = 0.2, one mode and corner a
session), the late endpoints under +0.2 ns are all at the slow corner in func
mode: 86 reads of the 2P macros (worst +0.021 ns, capture bank 0; the drive
memory's worst is +0.048 ns), nine reads of playback table 0 (+0.118 ns) and
one path into u_phase.stage1_phase (+0.118 ns). Shift mode and the typical
and fast corners have none. Every path that is not an SRAM read has more than
+0.08 ns and needs no change in the layout, so the goal is a matter of the 2P
reads.

The worst read of capture bank 0 shows the parts of a read (ns, slow, with
the 5% derates): the SRAM clock pin at 1.111 (lead 0.345 ns without derate),
clock to output 6.913 at a clock slew of 0.058 ns and 5 fF, the read
register's clock at 1.383 (its lag 0.054 ns), the reconvergence credit 0.088
(the two clock paths part at the net of clkbuf_leaf_3, 0.93 ns), setup 0.320
and uncertainty 0.250. On-chip variation costs the read 5% of each clock
path below the parting point, 0.036 ns here. So a 2P read's slack is about
lead plus lag less 0.38 ns, and the read budget of section Speed grade
(0.42 ns, with the worst clock to output and 0.05 ns of variation) is
0.04 ns on the safe side.

Floors
~~~~~~

Each read's floor on its SRAM pin's lead plus its earliest read register's
lag (no derate, slow corner) is the read budget of section Speed grade, plus
the 0.08 ns of the goal, plus 0.02 ns for what routing moved the leads after
global route (release 4.0's layout: -0.020 to +0.012 ns from the global
route's figures to the routed ones, run r16):

.. list-table::
   :header-rows: 1

   * - read
     - budget
     - floor
   * - 2P 512x32 (capture banks, drive memory)
     - 0.42
     - 0.52
   * - 1P 512x32 (playback tables)
     - 0.23
     - 0.33
   * - 1P 512x16 (target memory)
     - 0.10
     - 0.20

The floors are in flow/settings.tcl (sram_read_floor). The global route stage
fails when a read is under its floor or a lead is outside its range
(flow/global_route.tcl), and the final clock check (make final-checks)
fails when a routed read is under its floor at the slow corner.

Structure
~~~~~~~~~

The nine SRAM clock pins leave clk_dsp's net before the tree is built, so that
the tree builder balances registers and clock gates alone. Once the register
tree stands, each macro gets two branches of one form (flow/cts.tcl,
flow/sram_clocks.tcl):

  tap net of the register tree, then up to three trunk buffers
  (sg13g2_buf_16, the first beside the tap's driver, the others spaced evenly
  toward the branch point), then a branch buffer at the centre of its leaves,
  then leaf buffers, then the sinks.

- Read register branch. The macro's read registers (found from its output
  pins through the buffers and inverters of repair) leave their tree leaves.
  They are split in order along the pin face into groups of at most 8 (the
  fanout limit), each group on a leaf buffer at its centre (sg13g2_buf_2 to
  _16, all alike), and the leaves hang on a branch buffer (sg13g2_buf_4 to
  _16) at the registers' centre. The tap is a net of the registers' old clock
  paths. The registers aim at the lag band of 0.12 to 0.15 ns after the
  register mean (aim 0.135 ns), at or above the top of the tree's own spread
  (its latest other register was 0.124 ns after the mean at the tree in run
  r17's first trial, and is 0.091 ns routed on run r18). With each read's
  lead plus lag fixed by its floor, more lag and as much less lead leave the
  skew (longest lead plus latest register) as it is; a band below the tree's
  latest register would lengthen the leads without lowering the latest
  register.
- SRAM branch. One leaf buffer drives the macro's clock pins (A_CLK and, on a
  2P macro, B_CLK, 29 um apart on the macro's south face), just outside the
  pin band, and the branch buffer (sg13g2_buf_2 to _16) stands beside it. The
  tap is a net on the clock path of the read registers; for a 2P macro it
  lies on the path of every one of them, so that each read's two clock paths
  part there and on-chip variation counts only below it. Port B, which only
  writes, has the read pin's lead by construction.

Every long wire of a branch hangs on sg13g2_buf_16: a trunk buffer, or the
tree's own buffer where the tap is driven by that size and the branch buffer
takes the tap without a trunk. The branch buffers and leaves drive short
wires, and their sizes set the delay finely; the tap and the number of trunk
buffers set it coarsely. For each branch the taps are tried from the latest
arrival on: a trunk whose fastest sizes still come late ends the trials at
that tap, since more buffers only add delay, and the first tap, trunk and
sizes that fit are kept. The branches are measured with the wire capacitance
that the slow SPEF carries (the extraction's scale of 1.12), since a weakly
driven branch net of 0.042 pF on the global routes had 0.063 pF in the slow
SPEF (run r17).

The targets follow from the floors and the skew:

- 2P read pin: the floor plus 0.02 ns (twice the size step), less the
  earliest read register's lag, inside 0.38 to 0.48 ns; with the lag band
  that is 0.39 to 0.42 ns.
- 1P pin: at least 0.34 ns (release 4.0's aim) and at least the floor plus
  0.02 ns less the earliest lag, inside 0.30 to 0.40 ns.

The tree step builds the branches, sets the sizes of the SRAM branches, the
read register branches and the SRAM branches again on the legal places, and reports each read (cts_sram_reads.rpt). The global
route stage, on its own wires, sets the SRAM branches, the read register
branches and the SRAM branches again by size alone, in one incremental
route; taps, trunks and places stay. It fails (global_route_clock_sram_reads.rpt) when a read is under its floor, a
lead is outside its range, a write pin leads its read pin by more than
0.01 ns, or the skew over all sinks passes 0.58 ns; a read register outside
the lag band and a read whose setup slack on the global routes is under
+0.08 ns are reported as notes, since the floor, the skew and sign-off's
setup goal judge what they serve. Nothing is typed in for an instance: the
register mean, the lags, the taps and the sizes come from queries on the
layout of the stage.

Tolerances and skew
~~~~~~~~~~~~~~~~~~~

Release 4.2 replaces this arithmetic with the window of section Skew margin,
on the routed wires. What follows is release 4.1's.

The skew over all sinks is the longest lead plus the latest register. With
every 2P read at its floor plus 0.02 ns, the longest lead is 0.54 ns less the
smallest earliest lag, and the latest register is the band's top or the
tree's own latest register, so the skew on the global routes is 0.54 ns plus
the spread of the read registers' lag over all macros (up to 0.03 ns inside
the band), plus the size step of a lead (0.01 ns): 0.55 to 0.58 ns, which
the stage holds at 0.58 ns. Routing then moved the branch sinks later than
the global route's estimate, the read registers more than the SRAM pins
(run r17: +0.02 to +0.04 ns on the lags, +0.005 to +0.015 ns on the leads,
with the slow SPEF's scale already in the estimate), so a read's lead plus
lag grows once routed, and the skew with it; the final clock check holds
the routed skew to 0.6 ns. The insertion is the register mean (about
1.48 ns routed) plus the band's top, under the 2.7 ns limit and the DAC's
2.0 ns.

Costs
~~~~~

- The paths into the SRAM input pins (address, data and the enables of
  release 1.2) lose the lead, 0.38 to 0.43 ns against release 4.0's 0.42 ns.
  Their worst setup slack was over +0.86 ns at 7.143 ns (run r11), and the
  earlier clock eases their hold.
- The paths that start at a read register lose its lag, up to 0.15 ns on the
  global routes against release 4.0's 0.166 ns routed, which setup repair
  sees, since the branches stand before repair.
- The 2P taps lie earlier than release 4.0's parting point: all three 2P
  SRAM branches tap clknet_2_0__f_clk_dsp, about 0.49 ns after the clock pin,
  against 0.93 ns in release 4.0, since the later nets of the read registers'
  clock paths leave too little time for the lead or have no room under the
  fanout limit. On-chip variation then costs a 2P read more, and
  on run r18 a 2P read's slack is its lead plus lag less 0.42 to 0.43 ns, so
  a read at the floor of 0.52 ns would keep about +0.09 ns (design review
  R41-6). The global route report shows each read's own setup slack.
- At the fast corner the leads shrink with the buffers' delay (0.13 to
  0.18 ns). A read at the fast corner has the SRAM's clock to output of about
  2.3 ns against it, and the paths into the SRAM gain hold from the lead; the
  read registers' lag costs the scan shift path into each of them hold, which
  hold repair in shift mode covers.
- Scan shift passes through the read register branches like any leaf; the
  SRAMs are in no chain.
- A metal-only ECO that reroutes a branch net moves its lead or lag. The
  routed reads lie above their floors by what run r18 shows, and that is what
  an ECO may take; the final clock check judges the floors and the skew on
  any layout that make signoff builds (design review R41-8).


Measured
~~~~~~~~

On the release layout (run r18_release, the layout of run r17's trial b3), at
the slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - built
   * - setup slack over every mode and corner; hold slack
     - at least +0.08 ns; met
     - +0.140 ns (a capture bank 1 read); +0.064 ns (sign-off)
   * - 2P reads: lead plus earliest lag, routed; read slack
     - at least 0.52 ns; at least +0.08 ns
     - 0.573 to 0.591 ns; +0.139 to +0.170 ns
   * - 1P reads: lead plus earliest lag, routed
     - at least 0.33 ns (512x32) and 0.20 ns (512x16)
     - 0.469 and 0.477 ns; 0.501 ns
   * - SRAM clock pins before the register mean, routed
     - 0.30 to 0.53 ns (clock check)
     - 0.330 to 0.427 ns; port B equal to port A
   * - read registers after the mean, on global routes / routed
     - 0.12 to 0.15 ns on global routes
     - 0.119 to 0.138 ns / 0.134 to 0.171 ns
   * - skew over all sinks, on global routes / routed
     - at most 0.58 ns / 0.6 ns
     - 0.560 ns / 0.598 ns
   * - insertion, largest
     - at most 2.7 ns
     - 1.649 ns
   * - paths into the SRAM inputs: setup; hold at fast
     - met
     - +1.629 ns; +0.141 ns
   * - worst setup path that is not an SRAM read
     - met
     - +0.306 ns (u_corrector.stage3_delta)
   * - DAC output; ADC setup; ADC hold at fast
     - met
     - +0.525; +1.478; +0.327 ns
   * - stage spread
     - at most 1.429 ns
     - 0.968 ns
   * - hold-off delay d
     - under 5.6 ns
     - 4.74 ns
   * - power on the workload, typical, 140 MHz
     - at most 40.5 mW
     - 39.42 mW

The routed skew leaves 2 ps under the limit: the read registers came out 0.02
to 0.04 ns later than the global route's estimate (run r17), so the skew grew
from 0.560 to 0.598 ns once routed, and the reads' sums with it. Run r17
records the trials that did not give more room.

Skew margin: release 4.2
------------------------

Release 4.2 is release 4.1 with the SRAM branches and the read register
branches set once more on their routed, extracted wires, for a routed clk_dsp
skew of at most 0.57 ns at the slow corner with setup slack of at least
+0.08 ns. The RTL, bench, outline, floorplan, macro placement, pins, power
grid, SDC and port budgets are release 4.1's. The tree, the taps and the
trunks are built as in release 4.1; a clock tune after the detailed route
sets the branches' sizes, and adds a lag buffer where sizes alone miss.

Where 4.1 stood
~~~~~~~~~~~~~~~

Release 4.1's routed skew was 0.598 ns, from capture bank 1's SRAM clock pin
(lead 0.427 ns) to a read register of capture bank 0 (0.171 ns after the
mean). Its branches were sized on the global routes, where the skew was
0.560 ns, and the reads then moved as below (run r18's global route report
and final clock check, slow corner):

.. list-table::
   :header-rows: 1

   * - macro
     - lead, global routes / routed
     - earliest lag, global routes / routed
     - sum, routed
   * - capture bank 0
     - 0.414 / 0.424
     - 0.130 / 0.167
     - 0.591
   * - capture bank 1
     - 0.420 / 0.427
     - 0.127 / 0.145
     - 0.573
   * - drive memory
     - 0.422 / 0.427
     - 0.123 / 0.149
     - 0.577
   * - target memory
     - 0.355 / 0.345
     - 0.135 / 0.156
     - 0.501
   * - playback table 0
     - 0.338 / 0.330
     - 0.129 / 0.147
     - 0.477
   * - playback table 1
     - 0.335 / 0.335
     - 0.119 / 0.134
     - 0.469

Cause of the drift
~~~~~~~~~~~~~~~~~~

We read every clock net of run r18's final DEF against its extraction
(run r19, section Drift). No net detours: the branch nets lie within 0.81
to 1.05 of the rectilinear spanning tree of their pins, and the register
tree's median is 0.94, the leaves along the pin faces included. The drift
comes from the wire model instead. Against the slow SPEF, the layer values
of the estimate (the platform's RC script, capacitance scaled by 1.12) are
off by layer:

.. list-table::
   :header-rows: 1

   * - layer
     - capacitance, extracted / estimate (fF/um)
     - resistance, extracted / estimate (ohm/um)
   * - Metal2
     - 0.126 / 0.189
     - 0.45 / 2.54
   * - Metal3
     - 0.149 / 0.205
     - 0.44 / 1.54
   * - Metal4
     - 0.121 / 0.186
     - 0.44 / 0.63
   * - Metal5
     - 0.132 / 0.096
     - 0.44 / 0.68

A via extracts at about 20 ohm against the estimate's 2 ohm. The read
register branch nets are 320 to 530 um runs, 97 to 99% on Metal5, on a
sg13g2_buf_4 or _8: they carry 0.040 to 0.068 pF against 0.031 to 0.052 pF
estimated, and 535 to 651 ohm against 259 to 403 ohm, which is the read
registers' extra lag (bank 0's branch, 0.068 pF on a _4, moved +0.037 ns).
The SRAM leaves and branches are short Metal2 and Metal3 nets and the trunks
mostly Metal4, which extract lighter than estimated, so the SRAM pins gained
lead. The register mean itself moved 0.023 ns later (1.456 to 1.479 ns), from
the same mix over the tree.

So the branches must be set on the wires that sign-off extracts. We judged
the candidates against this cause:

- routing the clock nets first (detailed_route -first_nets, or
  set_net_routing -max_length, whose nets go first): these keep clock nets
  from giving way, but the clock nets did not give way, so they leave the
  drift as it is;
- a layer range for the branch wires (set_net_routing -layers): keeping
  the read branches off Metal5 would change which layers are wrong, not
  the model, and Metal2 and Metal3 are where pin access is crowded;
- repair_clock_tree on the routed design: it evens out a tree, and with
  -max_skew on a routed design it also takes back skew made on purpose,
  which is what the SRAM lead is;
- the project's own branch step run again on the extracted wires, which
  measures what sign-off measures: chosen.

Clock tune
~~~~~~~~~~

After the detailed route, the routed DEF is extracted at the slow corner
with sign-off's rules and scale (flow/extract.tcl), and the clock tune
(flow/clock_tune.tcl) reads that SPEF. A size swap keeps a net's extracted
parasitics, so every trial of a size is timed on the routed wires. The tune
runs in two passes:

1. Structure pass. For each macro, every form of its read register branch
   (lag buffer none, sg13g2_buf_2, _4 or _8 in front of the branch buffer;
   branch buffer _4 to _16; leaves _2 to _16, all alike) is timed for its
   earliest and latest lag, and every form of its SRAM branch (the same lag
   buffers, branch and leaf _2 to _16) for its lead. A lead must lie in the
   final check's range of 0.30 to 0.53 ns, with the pin's clock slew at most
   0.07 ns. For each read register form, the shortest lead that brings the
   read to its floor plus 0.01 ns is kept. Then, for each bound on the
   latest read register, every macro takes the form under the bound with the
   shortest lead, and the bound with the least longest lead plus latest
   register wins, where the latest register is the bound or the tree's own
   latest register, whichever is later. Among equal skews the lowest bound
   wins, which gives the least insertion. The choice is made twice, for the
   register mean that the first moved.
2. The changed buffers are legalized, the fill closes round them, and only
   the nets of cells that changed are routed again (incremental global
   route, then the detailed router, which keeps every other wire).
3. Sizes pass. The DEF is extracted again, and the same choice is made
   with the lag buffers kept as they stand, sizes alone. The stage fails
   when a read is under its floor, a lead is out of its range, a pin's slew
   is over 0.07 ns or the skew over all sinks is over 0.56 ns. The changed
   nets are routed again, and the final clock check is the next to measure.

A lag buffer moves a branch by 0.08 to 0.11 ns, about the gap between the
sizes of a read register branch buffer on its long Metal5 net (bank 0: the
_4 gave 0.168 ns, the _8 0.099 ns, run r19's trial c1a), so the forms with
and without one cover the lags between. The net that a lag buffer joins
falls back to estimated wires in the structure pass (the timer has no
extracted wire to the new pin), so a lag form is judged on the estimate
there, and the sizes pass, on a new extraction, corrects it (design review,
R42-10). Taps and trunks stay as the tree stage made them. The tree and
global route stages keep release 4.1's method and report; the global route
stage now holds 0.62 ns, the floor plus its 0.02 ns allowance, the lag
band's 0.03 ns and the coarse steps of the sizes on the global routes, since
the tune sets the routed skew.

Floors
~~~~~~

The floors are derived again, for the routed reads at the slow corner. A
read's own floor is the lead it needs without variation, plus 5% of its
uncommon clock delay, plus the 0.08 ns of the goal, plus 0.005 ns for what
the tune's last routing moves (run r19: up to 0.005 ns on a read).

- The lead needed takes the SRAM's clock to output at a clock slew of
  0.07 ns, which the SRAM leaf holds on the routed wires (the tune and the
  final clock check fail above it), instead of section Speed grade's
  0.11 ns. The leaves drive their macro's clock pins alone over a short
  wire: their slews were 0.034 to 0.066 ns on run r18.
- The uncommon delay is the SRAM pin's arrival plus the latest read
  register's, less twice the arrival at the cell where their clock paths
  part. On run r18 it was 1.66 to 1.68 ns for the 2P reads (part at
  clkbuf_2_0__f_clk_dsp, 0.509 ns), 0.98 and 1.06 ns for the tables and
  1.38 ns for the target memory.

Each kind's floor holds a share of variation with room over those delays.
A read is held to its kind's floor, or to its own where that is higher; the
tree, global route and tune stages compute each read's own floor and report
its variation (design review, R42-3, R42-4). The final clock check, which
has arrivals but no paths, holds the kind's floors.

.. list-table::
   :header-rows: 1

   * - slow corner, ns
     - 1P 512x32 (tables)
     - 1P 512x16 (target)
     - 2P 512x32 (banks, drive)
   * - clock to output at 0.07 ns and 5 fF
     - 6.415
     - 6.283
     - 6.589
   * - with the 5% derate, plus setup and uncertainty (0.57)
     - 7.306
     - 7.167
     - 7.489
   * - lead needed without variation
     - 0.17
     - 0.03
     - 0.35
   * - share of variation in the kind's floor (5% of)
     - 0.055 (1.1 ns)
     - 0.07 (1.4 ns)
     - 0.09 (1.8 ns)
   * - setup goal
     - 0.08
     - 0.08
     - 0.08
   * - routing after the tune
     - 0.005
     - 0.005
     - 0.005
   * - floor on lead plus earliest lag (1P 512x16 rounded up)
     - 0.31
     - 0.19
     - 0.525

Against release 4.1's floors (0.33, 0.20, 0.52 ns) the variation term grew
from 0.05 to 0.09 ns for the 2P reads and the routing term fell from 0.02 to
0.005 ns. On run r18 a 2P read's slack was its sum less 0.42 to 0.43 ns, so a
read at 0.525 ns keeps about +0.10 ns.

Window
~~~~~~

The skew over all sinks is the longest lead plus the latest register. The
earliest sink is the 2P SRAM pin with the longest lead, and the latest is a
read register, or the tree's own latest register where the reads lag less
(0.091 ns after the mean on run r18). Each 2P read sits at its floor plus
the tune's allowance plus the step of the lead forms above that, so:

  skew = 0.525 + 0.01 + lead step + (latest register - earliest lag of the
  macro with the longest lead)

With lead steps of up to about 0.01 ns and the read registers of all macros
within 0.01 to 0.02 ns of each other, that is 0.545 to 0.565 ns on the tuned
wires, and the tune fails above 0.56 ns. Its last routing moved the skew by up
to 0.006 ns (run r19); on the release layout a read register group whose
branch the sizes pass resized came out 0.010 ns later while its lead
shortened, so its sum moved 0.005 ns and the skew 0.001 ns (run r20). The
routed target of 0.57 ns covers that, and the
0.03 ns under the 0.6 ns limit is kept for a metal-only ECO and for
extraction. At the typical and fast corners the skew shrinks with the
buffers' delays (0.376 and 0.263 ns on run r18), so the slow corner sets it,
and the final clock check fails a slow-corner skew over 0.57 ns and any
corner's over 0.6 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - skew held
     - floors held
   * - global routes
     - 0.62 ns
     - kind's or own, plus 0.02 ns aimed
   * - clock tune, tuned wires
     - 0.56 ns
     - kind's or own, plus 0.01 ns aimed
   * - final clock check, slow corner
     - 0.57 ns (0.6 ns at every corner)
     - kind's
   * - final clock check of a metal-only ECO build
     - 0.6 ns
     - kind's less 0.005 ns

ECO rule
~~~~~~~~

A metal-only ECO keeps the SRAM branches, the read register branches and the
clk_dsp tree above its leaves: the nets driven by a branch instance, the nets
that feed one (its tap, even where the tap also clocks registers), the clock
port's net and every tree net that drives no register clock pin. The ECO
script calls keep_clock_set (flow/eco_queries.tcl), which puts that set
under dont_touch, and a spare register takes its clock from an ungated tree
leaf (ungated_leaf, which offers no branch net and no tap). The ECO change
report (make eco-changes) compares the routed wires of the set before and
after and fails on any kept net that is gone, connected differently or routed
differently. An ECO build's final checks need that report, and its clock
check holds the 0.6 ns limit and the kind's floors less the tune's 0.005 ns
routing term, which the ECO's own routing replaces (design review, R42-6).
make eco-trial shows the rule on a routed layout (run r19, trial e2).

Costs
~~~~~

- The tune chose lags close to release 4.1's (0.130 to 0.167 ns against
  0.134 to 0.171 ns) and shorter 2P leads (0.377 to 0.383 ns against 0.424
  to 0.427 ns), so the skew fell with the leads. The paths into the SRAM
  inputs gain a little from the shorter leads (worst +1.663 ns, was
  +1.629 ns), and hold into the SRAM pins at the fast corner is +0.143 ns at
  worst (was +0.141 ns).
- The paths that start at a read register lose its lag: worst setup
  +0.736 ns at the slow corner (release 4.1: +0.807 ns). Lower lags would
  ease hold into the read registers and cost hold out of them; at the fast
  corner, into them is +0.086 ns and out of them +0.180 ns (release 4.1:
  +0.089 and +0.199 ns). No hold repair follows the tune, so its forms are
  held only by the final timing and sign-off's hold check (design review,
  R42-12).
- Scan shift passes through the branches as in release 4.1: in shift mode
  the worst setup is +2.345 ns at the slow corner and the worst hold
  +0.050 ns at the fast corner (the flow's final timing), and the scan shift
  simulation passes through every chain.
- Power: the branches draw 1.21 mW with their 63 buffers (release 4.1:
  1.20 mW, 60), and the block 39.43 mW on the workload (39.42 mW).
- Three lag buffers (read register branch of capture bank 0, SRAM branches of
  capture bank 1 and the drive memory; sg13g2_buf_2 and _8), 63 branch
  buffers in all against 60, each in the kept set of an ECO.
- Insertion, largest, 1.626 ns (release 4.1: 1.649 ns), under 2.7 ns.
- Legalization moves a few cells beside the resized buffers (6 and 7 in the
  two passes of the release layout, 40 in trial c2's structure pass), which
  the router takes with their nets.
- Two extractions of the routed DEF at the slow corner and two tune passes
  add about a minute to the layout.

Measured
~~~~~~~~

On the release layout (run r20_release, the layout of run r19's trial c3), at
the slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - built
   * - routed skew over all sinks, slow / typ / fast
     - at most 0.57 ns at slow, 0.6 ns at each corner
     - 0.550 / 0.353 / 0.240 ns (release 4.1: 0.598 ns at slow)
   * - skew on the global routes; routed, before the tune; tuned wires;
       after the tune's last routing
     - at most 0.62; none; 0.56; 0.57 ns
     - 0.578; 0.645; 0.549; 0.550 ns
   * - 2P reads: lead plus earliest lag, routed; read slack
     - at least 0.525 ns; at least +0.08 ns
     - 0.540 to 0.541 ns; +0.116 to +0.135 ns
   * - 1P reads: lead plus earliest lag, routed
     - at least 0.31 ns (512x32) and 0.19 ns (512x16)
     - 0.451 and 0.473 ns; 0.448 ns
   * - variation, 5% of the uncommon delay, tuned wires
     - own floor where over the kind's share
     - 2P 0.086 ns, tables 0.051 and 0.054 ns, target 0.070 ns
   * - SRAM clock pins before the register mean; their slew
     - 0.30 to 0.53 ns; at most 0.07 ns
     - 0.305 to 0.383 ns, port B equal to port A; 0.054 ns at most
   * - read registers after the mean
     - chosen by the tune
     - 0.130 to 0.167 ns
   * - setup slack over every mode and corner; hold slack
     - at least +0.08 ns; met
     - +0.116 ns (a capture bank read); +0.046 ns (sign-off, a clk_cfg port
       in shift mode at fast)
   * - insertion, largest
     - at most 2.7 ns
     - 1.626 ns
   * - paths into the SRAM inputs: setup; hold at fast
     - met
     - +1.663 ns; +0.143 ns
   * - worst setup path that is not an SRAM read
     - met
     - +0.236 ns (u_scheduler.stage1_amplitude)
   * - stage spread
     - at most 1.429 ns
     - 0.988 ns
   * - hold-off delay d
     - under 5.6 ns
     - 4.27 ns
   * - power on the workload, typical, 140 MHz
     - at most 40.5 mW
     - 39.43 mW

Scan
----

All 3,771 flops of release 3.0 are scan flops (3,766 of release 2.0, the
flag drive_clipped and four clones of the filter's error register). There are
eight chains, stitched by location
after the first global placement, and each chain holds flops of one clock only.
The flops of each clock are ordered along a serpentine over bands of ten rows,
and each clk_dsp chain takes the next stretch of that order, so every chain
stays in one part of the core.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - ports
     - length
   * - 0 to 6
     - clk_dsp
     - scan_in[6:0], scan_out[6:0]
     - 526 (chains 0, 2 and 4) and 527 (chains 1, 3, 5 and 6) from release
       3.0; 525 and 526 before
   * - 7
     - clk_cfg
     - scan_in[7], scan_out[7]
     - 85

A load of the longest chain takes 527 x 50 ns = 26.4 us at 20 MHz. The scan
ports stand in the RTL, with scan_out tied low there, and the layout flow
removes the tie cells and wires the chains to the ports. scan_en drives every
scan flop and the test enable of every clock gate through a buffer tree of four
levels (472 leaf buffers for 3,775 loads, fanout 8 or less), which is built
before the clock tree.

No chain ends on a synchronizer's first stage, because scan_out would then
carry its possibly metastable output to a port in functional mode. Where a
chain would end on one, the last other flop of the chain takes the end.

Release 2.1's flag, drive_clipped, was the spare flop spare_g13_flop_1, outside
the chains and clocked in shift (design review, EC2-02). From release 3.0 it is
an ordinary register of the RTL, reset by rst_dsp_n and stitched into a clk_dsp
chain like every other flop.

Verification plan
-----------------

The specification and the bit-exact Python model (model/) come before the RTL.
The model also generates the arithmetic and playback cases in tests/cases. The
self-checking top-level testbench is written from the specification and the
interface note, not from the RTL, and runs in Verilator and in the four-state
simulator. It sees only the ports. A reference model inside the testbench
follows every transfer, checks dac_valid in every cycle and each DAC sample and
read whose value it knows, so each run checks the whole datapath as it goes.

Bench runs
~~~~~~~~~~

The testbench has nine tests in twelve runs, which is as many as sign-off
takes. The last column gives the rows of the design review that each covers.

From release 3.1 every run gives clk_dsp the grade's 7.143 ns
(+period_ns=7.143 in design.json). The clk_cfg period is +cfg_period_ns
(33.333 ns unless given). A run can hold up to four passes of its test, each
with its own seed and clk_cfg period (+seed2 and +cfg_period2_ns, and so on).
Between passes both resets are asserted together, the clk_cfg period changes
while they hold, and the test starts again from its own power-up, so the
reference model and the memories carry over. The registers run has four
passes, seeds 1 and 2 each at 33.333 ns and at 36.486 ns, the slowest clk_cfg
that the interface note allows at 140 MHz. The two resets runs have two passes
each, seed 1 at 33.333 ns then seed 2 at 36.486 ns, and the other way round.

The bench tells the outcome of a transfer met by a reset from the edges of
both clocks. It follows the handshake edge by edge from the pins (interface
note, sections Edges of a transfer and Outcomes where requests meet), with
each side sampling what the other held before its edge. When rst_dsp_n meets
a transfer, this gives the row: met before it executed, executed with its
acknowledge not yet seen, acknowledge already in the clk_cfg synchronizer, or
cut by rst_cfg_n. Where the note gives the outcome the check is exact. A read
met before it executed returns the reset state, one whose acknowledge was
taken returns the value read before the reset. A register write met before it
executed holds its value, one that completed before the reset reads back as
reset. Where the note leaves the outcome open, either allowed value passes and
the bench counts which one came, as executed once or twice, or for a cut
transfer once or not at all. Edges of the two clocks at one instant, test mode
and a memory transfer that may wait on a pass leave the row undecided. Any
outcome that some row allows then passes, and the bench counts these cases.

A STATUS read that rst_dsp_n meets between its request and cfg_ack is judged
by its row in the same way, on one side of the reset at a time. Before the
reset the bench takes the model's STATUS from the request to A1, the last edge
whose value an execution before the clear can take. After it the window runs
from U11, whose value the first execution after the hold-off takes, to
cfg_ack. A read met before it executed must show the after side, one whose
acknowledge was taken the before side, and one that executed with its
acknowledge not yet seen, or whose row is undecided, either side. On a side, a
bit that holds one value over the window must read that value, and a bit that
changes in the window or that the model leaves unsure there is masked. Each
run prints the STATUS reads met by rst_dsp_n by row, with the number and bits
of the masked ones. The clear at the reset is exact in the model, so no change
window of a bit, nor the window of a pass or clear that the reset cuts,
reaches past it. A STATUS read that rst_dsp_n does not meet keeps the window
check of every other STATUS read, from the request to cfg_ack.

Masking leaves two edge rules of the interface note to the RTL: a bit changed
by the execution edge itself, and a set event lost at the clear, are not
judged on the before side, since such a bit changes within the before window.
The after side judges the loss. The STATUS sweep sets adc_gap, the three
commit pending bits, active_table and interval_running before each reset and
has clear_busy low, but not overrun, update_busy, swap_pending or
drive_clipped. update_busy and drive_clipped are high before the reset only
for the STATUS read after rst_dsp_n cuts an update pass. No run is known to
set overrun or swap_pending before a reset that a STATUS read meets, so for
those two bits the clear by rst_dsp_n is judged only by reads after the reset
that find them low where the model has them low.

The marker run ends with 69 publishes timed against the end of their own pass.
The bench takes W, the cycle of the pass's last table write, from the SRAM
enables as the write of entry 0 plus 511, checks the write of entry 511
against it, and lets the reference model end its pass there. For a publish by
COMMAND = 0x18, by 0x08 then 0x10, and by 0x10 alone, a marker in cycle W - 1,
W or W + 1, followed by one per 8-cycle turn, must give exactly one exchange
on dac_data: at the next marker for W - 1, and at that marker for W and W + 1.
A STATUS read at each edge from W - 3 to W + 3 must never show update_busy and
swap_pending both low before the exchange, and its update_busy, swap_pending
and active_table must match exact values.

In six more cases a publish by 0x10 or 0x18 is followed by a swap command
(0x08) written during the pass. The command must wait, execute at W + 1 and
be acknowledged after that, with its cfg_ack at the clk_cfg edge that the
edge model gives for that execution. A marker at W - 1 then gives one
exchange at the next marker. A marker at W exchanges the tables and the next
marker exchanges them back, because the command is a second swap. A marker at
W + 1 sees the command and gives one exchange. The command holds the port over
W, so each of these cases has one STATUS read, between the two exchanges, with
exact values.

One clk_cfg grid reaches only some of the edges that the reads need, so the
bench lengthens the low phase of a few clk_cfg cycles before each read (at
most 10 in seeds 1 and 2), each by at most 36.486 ns less the run's clk_cfg
period less 0.05 ns, and checks that no clk_cfg cycle exceeds 36.486 ns. A
run whose clk_cfg period leaves no room fails. The model's pass end comes
from the design's own SRAM writes, so the marker rule at W is judged by the
test's own expectations. The test covers publish passes only, at 7.143 ns and
33.333 ns, and not an update pass that ends with a swap pending.

The bench's clocks toggle every half period rounded to 1 ps, so clk_dsp runs
at 7.144 ns and clk_cfg at 33.334 ns and at 36.486 ns. The probe of the
hold-off bound (make check-reset-holdoff) keeps whole picoseconds and judges
the bound itself.

A minimum rst_dsp_n in the resets runs is driven in its worst sampled form.
The pin falls 1 ps after a clk_dsp edge and rises 1 ps before the fourth edge
after it, so three edges sample it low. This is the case in which a real
synchronizer loses a cycle of a 4-cycle reset, which the hold-off derivation
counts.

The hold-off is also driven at its worst phase. From the clock periods the
bench predicts the edges of a write of GAIN, waits until the clk_cfg edge C0
that samples its acknowledge falls less than 1 ns before a clk_dsp edge (or
takes the nearest it finds in 60 clk_cfg cycles), and makes that edge A2 with
a minimum rst_dsp_n in its worst sampled form. It then checks its prediction
against its edge model, the row (acknowledge taken), and that GAIN reads as
reset afterwards. With no delays the request is low U10 - C2 = 11T - 2Tc + gap
before the hold-off ends, 5.6 ns plus the gap at 36.486 ns, so a hold-off one
cycle shorter fails there.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - review rows
   * - workload (seed 1)
     - four stacking pulses, an update every turn at 200 kHz with k = 0 and
       D = 31, a modelled cavity loop with noise, TAPS as built. The loop must
       converge without an overrun. Prints the figures below and gives the
       activity for power.
     - DR-07
   * - bringup (seed 1)
     - memories random at start, the bank clear after reset, load of drive,
       target, taps and settings, publish and swap at a marker, a table loaded
       through the port and swapped in, then a few closed-loop intervals
     - DR-01
   * - registers (seeds 1 and 2 at both clk_cfg periods)
     - reset values and read-back of every register, writes above the limits,
       unmapped addresses, commit groups and their pending bits, memory
       accesses, swap and publish waiting on a pass, swap while one is
       pending, publish during an interval (overrun), STATUS clear meeting a
       set event
     - DR-02, DR-12, DR-17
   * - resets (two runs, seeds 1 and 2 at both clk_cfg periods)
     - rst_cfg_n cutting a read and a write in each cycle of the transfer and
       a table write waiting on a pass, rst_dsp_n meeting a write in each
       clk_cfg cycle and one raised during the reset, rst_dsp_n at its minimum
       length (four, then three samples low) with a read and a write in the
       first clk_cfg cycles after it, rst_dsp_n during an update pass, a
       minimum rst_dsp_n meeting reads of GAIN, of a drive word and of
       STATUS and writes of GAIN in each clk_dsp cycle from the request to
       past cfg_ack and at the execution edge itself (each sweep must reach
       all three rows of rst_dsp_n; before each STATUS read the loop runs on
       table 1 with adc_gap set), the hold-off at its worst phase, both resets meeting a
       write in each clk_cfg cycle, both resets within one clk_dsp cycle of
       each other one, two and three clk_cfg cycles after a write's start,
       both resets together at their minimum length with a read in the first
       clk_cfg cycle after them, and each alone and both together in test
       mode
     - DR-03, DR-04, DR-13, DR-16, DR-18, SG-04, SG-09, RB-01 to RB-06
   * - arith (seeds 1 and 2)
     - the three update cases of tests/cases against the testbench's model,
       the two playback cases at the pins, extreme table entries, amplitudes,
       drive, taps, gain and targets, and captured windows moving over bins
       at k = 2 and k = 0 with the ADC at both rails
     - DR-14
   * - marker (seeds 1 and 2)
     - realignment at turns of random length with windows across the turn
       start, swaps at a marker, positive and negative increments, a
       captured pulse stepped back at each marker so that bins are read again
       2 to 12 cycles after their crossing, in one bank and across banks, and
       publishes with a marker and a STATUS read around the pass's last
       table write
     - DR-05, DR-06, DR-15
   * - overrun (seed 1)
     - markers closer than an update, STATUS.overrun set and cleared, k = 1
       with a short second turn, an overrun against a publish, a swap meeting
       a clear pass
     - DR-02
   * - adcgap (seed 1)
     - adc_valid low away from crossings, at crossings and at random,
       STATUS.adc_gap set and cleared, one window played by a captured and an
       uncaptured pulse
     - DR-06
   * - groups (seed 1)
     - INCREMENT, INTERVAL and LOOP_DELAY written without a commit, an
       interval abandoned while its last crossings are in flight at D = 31,
       tap impulse responses that set and clear every bit of every tap
     - DR-02, DR-12, DR-17

The workload prints FIGURE update_cycles (from UPDATE_CYCLES),
FIGURE marker_to_dac_cycles (measured at the pins) and FIGURE dac_gap_cycles
(cycles without dac_valid after the pipeline has filled). The limits are at
most 600 update cycles, a marker-to-DAC latency of at most 13 cycles and the
same at every marker, and no DAC gap. An update longer than the turn fails the
run as an overrun, and every run holds the latency at 7 cycles through its
sample comparison.

Project checks
~~~~~~~~~~~~~~

These cover what sign-off does not measure. Each is seen to fail once on a bad
input kept in tests/cases (make check-cases, final-checks-test, handoff-test
and read-views-test), and
each fails when it cannot run: a missing tool, file or report section, an
unparsed line or a time-out.

.. list-table::
   :header-rows: 1

   * - make target
     - limit
     - on
   * - check-latency
     - capture read to table write at most 14 cycles, by a probe of the RTL
       simulation
     - RTL, in CI
   * - check-reset
     - no DAC or register port output unknown after each reset, and STATUS[10]
       read as 0 after each rst_dsp_n, in the four-state simulator
     - RTL and placed netlist in CI, final netlists of both releases at
       sign-off
   * - check-stages
     - stages of both pipelines within a fifth of the period (1.429 ns) at the
       slow corner
     - placed design in CI, routed design at sign-off
   * - check-floorplan
     - die aspect, die area at most 1,885,000 um2, core margin, utilization of
       the function's cells at the planned 66.4% within 1.5 points (spares
       stated apart), macro rows and the west column, orientation and grid,
       halos, every SRAM read register within 70 um of its pin, pin edges,
       spans and layers, signal layers up to Metal5 and no TopMetal2 in the
       grid, eight chains with their clocks
     - placed design and flow settings, in CI
   * - check-equivalence
     - the placed netlist with its scan chains equal to the RTL, scan_en at 0
       (crossings are not judged there)
     - placed netlist, in CI
   * - final-checks: clock
     - clk_dsp insertion at most 2.7 ns and skew at most 0.6 ns at every corner
       in both modes, SRAM clock pins 0.30 to 0.53 ns before the register mean
       at the slow corner, and each SRAM read's lead plus its earliest read
       register's lag at least its floor (2P 0.52, 1P 512x32 0.33, 1P 512x16
       0.20 ns) at the slow corner (from release 4.1)
     - routed design with the SPEF of each corner
   * - final-checks: reset clear
     - every SRAM input pin reached through a register's asynchronous clear or
       preset, with the clear and preset arcs on, in func mode: no negative
       setup slack at the slow corner and no negative hold slack at the fast
       corner (from release 4.4)
     - routed design with the slow and fast SPEF
   * - holdoff-delay
     - the hold-off delay d (d_clear, d_request and the spread of the
       counting flops) at the slow corner at most 5.6 ns, the d with which
       the interface note derives the slowest clk_cfg (judged from release
       4.4)
     - routed design with the slow SPEF, at sign-off
   * - final-checks: topmetal2
     - no TopMetal2 shape in the block, and 5 um between TopMetal2 lines where
       one is wider than 5 um and they run side by side for over 50 um (the
       kit's TM2.bR, a recommended rule)
     - final GDS
   * - final-checks: scan shift
     - a pattern through each chain at 20 MHz, out after the chain's length in
       shift cycles
     - final netlist
   * - final-checks: clones
     - each clone keeps its source's name with a suffix, listed with its load
       count before and after
     - clone list of placement and final netlist, into the run record
   * - final-checks: strict antenna
     - the kit's antenna deck with a diode credited only from the layer that
       joins it, no ratio at or over the kit's limits (200 for metal, 20 for
       vias), and from release 2.0 no metal ratio over 180 (section
       Antennas), worst ratios listed from half the limits up
     - final GDS
   * - check-spares, final-checks: spares
     - every spare group whole, 1% to 3% of the function's cells, every row
       point within 250 um of a whole group's centre and every cell within 40
       um of it, every spare input on a hold net of its group
       (spare_gNN_low_k) with at most 8 loads, no spare output connected, no
       spare in the chain list; on the ECO layout the taken spares, listed by
       name, counted apart
     - placed DEF in CI, final DEFs of both releases at sign-off
   * - check-bench
     - the workload run of the testbench in the four-state simulator, and the
       same run failing on mutant 97 (tests/cases/mutant_097_playback.sv); the
       resets run at 7.143 ns with clk_cfg at 33.333 ns and at 36.486 ns,
       reaching every row of rst_dsp_n for reads of GAIN, of a drive word and
       of STATUS, and the same run failing on seven register banks that get a
       reset meeting wrong (tests/cases/mutant_holdoff_none.sv,
       mutant_holdoff_acknowledge.sv, mutant_read_data_reset.sv,
       mutant_status_reset_stale.sv, mutant_status_holdoff_stale.sv,
       mutant_pending_reset_kept.sv, and mutant_holdoff_seven.sv at
       36.486 ns), each on the check of its row; the marker run failing on a
       corrector that marks a pass's swap pending one edge after the pass ends
       (tests/cases/mutant_pass_end_swap.sv), on two register banks that
       execute a swap command written during a pass at once or at W + 2
       (mutant_swap_command_no_wait.sv, mutant_swap_command_late.sv), and at
       clk_cfg 36.486 ns, where it leaves no room to place its STATUS reads
     - RTL, in CI
   * - check-reset-holdoff, check-status-clear
     - the hold-off probe in both forms and the STATUS clear probe at the
       clocks of section Reset hold-off and synchronizers, each with a case
       that must fail
     - RTL, in CI
   * - read-views
     - each hand-off view read as the chip reads it: the LEF against the DEF,
       each corner's SDC with the netlist and SPEF within 5 ps of sign-off's
       slack in OpenSTA, each
       timing model within 20 ps of flat timing where it is optimistic, and the
       GDS
     - hand-off views at sign-off
   * - final-checks: equivalence
     - the final netlist proven equal to the RTL at every output and every
       SRAM and clock gate input pin, scan_en and test_mode at 0; anything
       short of a full proof fails and lists the points left
     - final netlist
   * - read-views: check-lef-pins
     - the hand-off LEF's pins against release 3.1's (release 1.0's table,
       runs/release_1_0_lef_pins.tsv): same names, directions, layers and
       shapes, each on the same edge and in the same order along it, at new
       positions in the new outline
     - hand-off LEF at sign-off
   * - eco-changes
     - an ECO's DEF against its base (ECO_BASE_DEF): no cell added, moved,
       resized or removed, fill included; nets added and rerouted with their
       lengths, those that the router moved on its own, and the layers changed
     - an ECO's final DEF, when one is made; its cases in eco-test
   * - eco-test
     - the tap query finding every tap in the synthesized netlist and failing
       on a gate whose function changed, the overflow's patterns telling a
       lost carry apart, the clock-leaf query passing over a nearer gated
       leaf, and the change list's and patch step's own cases
     - in CI
   * - check-tools
     - every command and Python module that make signoff and make ci use is
       found, before the first stage
     - the machine, at the start of make signoff and make ci

Sign-off
~~~~~~~~

The installed ``signoff`` command covers the rest:

- function: the bench on the RTL, and on the synthesized and final netlists
  from random start states, line and branch coverage, and mutants
- logic: equivalence of the final netlist with the synthesized one and with the
  RTL, the netlist's structure, and the clock-domain crossings
- timing: setup, hold, recovery and removal in both modes at the slow and fast
  corners with extracted parasitics and 5% OCV, port budgets, the clock arrival
  at port registers, slew, capacitance and fanout, and the constraints against
  the locked limits
- layout: placement, macros, the supply grid, routing, antennas, power on the
  workload and static IR drop
- decks: DRC with the kit's deck and no waiver, and LVS
- project: the locked limits and the goals above

make ci runs the model's tests, the sign-off command's lock, design, bench,
coverage and mutants checks, the flow through placement with its constraint
checks and the early sign-off run on the placed DEF, the CI checks above, and
the bad inputs of every project check. make signoff builds everything up to
GDS and the hand-off views, runs the whole sign-off of signoff/drongo_awg.toml,
then the final checks, check-stages and check-reset on the final layout, the
clock picture, the timing classes, the hold-off delay and the readings of the
views. Since release 3.0 the ECO configurations of releases 1.2 and 2.1 are no
longer on main; each rebuilds from its own commit. Each target not yet met
stands in signoff/pending with its figure.
