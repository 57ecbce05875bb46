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

At a marker (tmr_marker(c) = 1), before the sample of cycle c is formed:

1. If the pulse group is pending, every active pulse setting takes its shadow.
   pos_p takes its shadow if POSITION p was written since the last pulse commit,
   and otherwise steps as in 2.
2. Every other pos_p steps: pos_p = pos_p + increment_p (the increment active
   after step 1).
3. If a swap is pending and no update or publish pass runs, the active and idle
   tables exchange.

The table select, the pulse settings and the capture tag travel with each
sample through the pipeline, so a commit or a swap takes effect on exactly the
marker's sample.

Capture
-------

Each DAC sample carries a tag: its table address, a capture flag
(tag_capture = an interval is running, and the winning pulse is live with its
capture flag set) and the accumulating bank of its interval. With D the active
loop delay, the ADC sample x(a) of cycle a is paired with the tag of the DAC
sample of cycle a - D.

A crossing happens in cycle a when tag_capture(a - D) = 1 and either
tag_capture(a - D - 1) = 0 or address(a - D) differs from address(a - D - 1).
At a crossing x(a) is added into the word of that address in that bank: the sum
adds x(a) modulo 2^22 and the count adds 1, saturating at 511. A crossing with
adc_valid(a) = 0 adds the last valid sample and sets STATUS.adc_gap.

Captured pulses must have disjoint table windows. Below 2^23 (tmr_freq < 2^23,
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
the drive memory and all 512 entries of the idle table, and then marks a swap
pending, so the new table takes over at the first marker after the update.
Capture read to table write is at most 14 cycles, and the whole update, from its
first memory read to its last table write, fits in 600 cycles with the start
delay at D = 31 and TAPS = 16. STATUS.update_busy is high from the
interval-ending marker to the last table write. UPDATE_CYCLES holds the length
of the last pass.

A publish command runs the same pass with every error forced to 0. It reads no
bank, leaves the drive memory unchanged, writes the idle table from the drive,
and marks a swap pending. Both passes apply a pending filter group at their
start.

Overrun. A marker that ends an interval while a pass runs sets STATUS.overrun.
Capture stops (no interval starts at that marker) and no update is made for
the interval that has just ended. Its bank is cleared in a pass of its own once
the running pass ends, and the next interval starts at the first marker after
both banks are clear. A pending swap waits for the first marker after the pass.

Clearing CONTROL.loop_enable ends the running interval at the next marker
without an update, and its bank is cleared as after an overrun. After rst_dsp_n
both banks are cleared at once (512 cycles).

Resets
------

The interface note gives what each reset clears and its minimum length. Each
reset is synchronized on assertion as well as on release, so that SRAM address,
data and enable pins change only at clock edges and every path into them is
timed. Flops that feed SRAM pins have no reset of their own where their value
is qualified by an enable that the reset clears.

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
   * - clock_gate, synchronizer, reset_synchronizer
     - as used
     -
     - cell wrappers

The six memories are instantiated inside the unit that owns their pins:
u_playback_table0/1 in u_playback, u_capture_bank0/1 in u_capture, and
u_drive_memory and u_target_memory in u_corrector. Flat netlist names are then
u_playback/u_playback_table0 and so on.

Connections between units
~~~~~~~~~~~~~~~~~~~~~~~~~

All are clk_dsp signals, registered at their source unless marked
combinational. rst_n is the synchronized DSP reset.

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

The corrector reads the bank and the target (edge t), registers their words
(t + 2), forms the error (t + 3), runs the filter (one rank per tap, the error
register cloned by placement into groups of taps), forms y and gain times y,
adds the drive and writes drive and table. Capture read to table write is at
most 14 cycles.

Stage balance. The stages of both pipelines are their register ranks, and a
register's stage is readable from its name (stage1_*, stage3_* and so on). A
stage's figure is its worst path delay at the slow corner from the launching
clock pin to the data pin, leaving out paths that start or end at an SRAM pin or
a port. All such stages of both pipelines must lie within 20% of the period
(1.667 ns) of each other.
