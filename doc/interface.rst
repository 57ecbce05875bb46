Interface of drongo_awg
=======================

drongo_awg is one flat block with two asynchronous clocks. Converter and timing
ports run on clk_dsp (140 MHz from release 3.0, 120 MHz before), the register
port on clk_cfg (30 MHz). This note
states what is seen at the ports and registers, cycle by cycle where the bench
needs it. The specification gives the arithmetic and the pipelines behind it.

Cycles are numbered at the pins. "Cycle c" of a clock is the period that ends
with its rising edge c, and an input "in cycle c" is the value sampled at that
edge. An output "in cycle c" is the value that a receiver samples at edge c.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_dsp
     - in
     - 1
     -
     - DSP clock, 140 MHz (120 MHz before release 3.0), DAC sample rate
   * - clk_cfg
     - in
     - 1
     -
     - register port clock, 30 MHz, asynchronous to clk_dsp
   * - rst_dsp_n
     - in
     - 1
     - clk_dsp
     - DSP reset, active low, synchronized on assertion and release
   * - rst_cfg_n
     - in
     - 1
     - clk_cfg
     - register port reset, active low, synchronized on assertion and release
   * - adc_data
     - in
     - 14
     - clk_dsp
     - gap-voltage sample, two's complement
   * - adc_valid
     - in
     - 1
     - clk_dsp
     - adc_data holds a sample
   * - dac_data
     - out
     - 16
     - clk_dsp
     - drive sample, two's complement, 0 while dac_valid is low
   * - dac_valid
     - out
     - 1
     - clk_dsp
     - high in every cycle outside reset once the pipeline has filled
   * - tmr_freq
     - in
     - 32
     - clk_dsp
     - phase step per cycle, in units of 2^-32 turn
   * - tmr_marker
     - in
     - 1
     - clk_dsp
     - one-cycle pulse at the start of each turn
   * - cfg_req
     - in
     - 1
     - clk_cfg
     - transfer request, held until cfg_ack
   * - cfg_write
     - in
     - 1
     - clk_cfg
     - 1 for a write, 0 for a read, stable while cfg_req is high
   * - cfg_addr
     - in
     - 12
     - clk_cfg
     - word address, stable while cfg_req is high
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - write data, stable while cfg_req is high
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - one-cycle pulse that ends a transfer
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - read data, loaded in the cycle of cfg_ack and held until the next one
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode; 1 also opens the clock gates
   * - test_mode
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - scan_in
     - in
     - 8
     -
     - scan chain inputs, chains 0 to 6 on clk_dsp, chain 7 on clk_cfg
   * - scan_out
     - out
     - 8
     -
     - scan chain outputs, tied low in the RTL

Converter and timing ports
--------------------------

Phase
~~~~~

The turn phase is a 32-bit fraction of a turn. For each clk_dsp cycle c::

    phase(c) = 0                               if tmr_marker(c) = 1
    phase(c) = phase(c-1) + tmr_freq(c)        otherwise, modulo 2^32

phase is 0 after reset. tmr_freq is sampled in every cycle, the marker cycle
included, but does not step the phase in that cycle.

DAC
~~~

The sample derived from phase(c) appears on dac_data in cycle c + 7. This
latency of 7 cycles (marker to DAC) is fixed: there is no stall anywhere in the
playback pipeline. The specification gives the sample as a function of the
phase, the pulse settings and the active table of cycle c.

dac_valid is low while the DSP side is in reset and goes high in the first cycle
whose sample was computed after the reset ended, 7 cycles after the DSP side
leaves reset. It then stays high until the next reset. dac_data is 0 whenever
dac_valid is low.

ADC
~~~

The ADC sample of cycle a is x(a) = adc_data(a), sign-extended, when
adc_valid(a) = 1. When adc_valid(a) = 0, x(a) is the last valid sample (0 if
there has been none since reset). The sample is paired with the DAC sample on
dac_data in cycle a - D, where D is the active loop delay. See the
specification for the bin-crossing rule.

Register port
-------------

Protocol
~~~~~~~~

The master raises cfg_req with cfg_write, cfg_addr and cfg_wdata and holds them
all stable until the block answers with a one-cycle cfg_ack. For a read,
cfg_rdata carries the data in the cycle of cfg_ack. For a write, cfg_rdata
becomes 0 in that cycle. cfg_rdata holds its value until the next cfg_ack, and
is 0 after rst_cfg_n.

The master lowers cfg_req in the cycle after cfg_ack. The block starts a new
transfer only after it has sampled cfg_req low for at least one cycle, so a
request held high past its acknowledge is not executed twice.

Internally the request crosses to clk_dsp by a four-phase handshake with
two-flop synchronizers. The address, write flag and write data are held in
registers without reset from the start of a transfer until the DSP side has
released it, and the read data is held on the DSP side without reset from the
execution until the clk_cfg side has taken it. A transfer takes about 3 clk_cfg
cycles plus 4 clk_dsp cycles when it does not wait for the corrector (cfg_ack
at the fourth clk_cfg edge after cfg_req is first sampled high, the fifth for a
memory read, at the 4:1 clock ratio).

Edges of a transfer
~~~~~~~~~~~~~~~~~~~

Counted at the flops, a transfer that does not wait for a pass takes these
edges. Each side samples what the other side held before its own edge, so an
edge of one clock at the same instant as an edge of the other sees the other
side's old value. The testbench follows every transfer by these edges to tell
which row of the table of meetings below applies.

.. list-table::
   :header-rows: 1

   * - edge
     - clock
     - event
   * - S
     - clk_cfg
     - first edge that samples cfg_req high once the port has sampled it low
       since its last transfer and its synchronizer shows the DSP side's
       acknowledge low, and after rst_cfg_n no earlier than R4 (section
       Resets); the request rises and the transfer's fields are held
   * - D1, D2
     - clk_dsp
     - the first two edges after S carry the request through the synchronizer
   * - D3
     - clk_dsp
     - the DSP side takes the transfer, once its hold-off after rst_dsp_n has
       ended and its own acknowledge is low
   * - E (D4)
     - clk_dsp
     - the transfer executes and the acknowledge rises; a memory read raises
       it two edges later, with the word
   * - K1, K2
     - clk_cfg
     - the first two edges after the acknowledge rose carry it through the
       synchronizer
   * - K3
     - clk_cfg
     - cfg_rdata is loaded, the request falls, and cfg_ack is high in the cycle
       that ends at the next edge
   * - third edge after K3
     - clk_dsp
     - the DSP side lowers its acknowledge, having seen the request low through
       its synchronizer

A memory access, or a COMMAND write with the swap or publish bit, that meets a
pass stays taken at D3 and executes at the first edge after update_busy falls,
W + 1 for a pass whose last table write is at edge W (section Memories).

Register map
~~~~~~~~~~~~

Word addresses, 12 bits. Unmapped addresses read 0 and ignore writes. Setting
registers are shadows: a write changes what the register reads back, and the
value reaches the datapath only when its group is committed (see Commit groups).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ID
     - R
     - [31:16] 0xDA57, [15:8] version (1 in releases 1.0 to 2.0, 2 from release
       2.1), [7:0] TAPS
   * - 0x001
     - CONTROL
     - RW
     - [0] loop_enable: capture and correction
   * - 0x002
     - COMMAND
     - W, reads 0
     - [0] commit pulses, [1] commit filter, [2] commit capture, [3] swap, [4] publish
   * - 0x003
     - STATUS
     - R, W1C on [1:0] and [10]
     - [0] overrun (sticky), [1] adc_gap (sticky), [2] update_busy, [3] swap_pending,
       [4] pulse commit pending, [5] filter commit pending, [6] capture commit pending,
       [7] active_table, [8] clear_busy, [9] interval_running, [10] drive_clipped
       (sticky, from release 2.1; reads 0 before)
   * - 0x004
     - UPDATE_CYCLES
     - R
     - [15:0] length of the last update or publish pass in clk_dsp cycles: the
       cycles from the pass's first memory read to its last table write,
       519 + TAPS for every update and publish (a publish, which reads no bank
       or target, is counted from the edge of an update's first read)
   * - 0x005
     - INTERVAL
     - RW, capture group
     - [3:0] k, averaging over 2^k turns; a k above 8 stores 8
   * - 0x006
     - LOOP_DELAY
     - RW, capture group
     - [4:0] D, 0 to 31 cycles
   * - 0x007
     - GAIN
     - RW, filter group
     - [11:0] unsigned Q0.12
   * - 0x008
     - CENTRE
     - RW, filter group
     - [8:0] filter centre c
   * - 0x010 + 8p
     - POSITION p
     - RW, pulse group
     - [31:0] turn-phase position of pulse p (p = 0 to 3)
   * - 0x011 + 8p
     - INCREMENT p
     - RW, pulse group
     - [31:0] signed step of the position at every marker
   * - 0x012 + 8p
     - WINDOW p
     - RW, pulse group
     - [8:0] start entry, [25:16] length in entries, 0 to 512; a length above 512 stores 512
   * - 0x013 + 8p
     - AMPLITUDE p
     - RW, pulse group
     - [15:0] unsigned Q1.15
   * - 0x014 + 8p
     - PULSE_CONTROL p
     - RW, pulse group
     - [0] enable, [1] capture
   * - 0x040 + j
     - TAP j
     - RW, filter group
     - [13:0] signed Q1.13, j = 0 to TAPS - 1; higher j read 0 and ignore writes
   * - 0x200 to 0x3FF
     - TABLE
     - RW
     - the idle playback table, entry = address - 0x200
   * - 0x400 to 0x5FF
     - DRIVE
     - RW
     - drive entry, [23:0] stored, read sign-extended to 32 bits
   * - 0x600 to 0x7FF
     - TARGET
     - RW
     - target entry, [15:0] stored, read sign-extended to 32 bits

Unused bits of a register read 0. Reads of the setting registers return the
shadow value. STATUS bits [1:0] and [10] are cleared by writing 1, and a set
event in the same cycle wins. overrun is set at edge m + 2 for the marker of
cycle m, adc_gap two edges after the ADC cycle of its crossing. drive_clipped
is set when an update pass clips a drive entry at the 24-bit limit of the drive
accumulator, where the drive no longer follows the correction. A publish pass
never sets it. The drive memory is not cleared by reset, so an update pass over
entries that were never written since power-up may set it at random; software
writes the drive entries that it uses, or clears the bit after the first
update. Software tells a release 2.1 block, whose STATUS[10] has this meaning,
from an earlier one by the ID's version.

Commit groups
~~~~~~~~~~~~~

A COMMAND write with a commit bit set marks that group pending. The group's
shadows are copied to the datapath at the group's next latch point, and the
pending bit then clears:

- pulse group (POSITION, INCREMENT, WINDOW, AMPLITUDE, PULSE_CONTROL): at the
  first marker that sees the commit;
- filter group (TAP, GAIN, CENTRE): at the edge at which the next update or
  publish pass starts, two edges before an update's first memory read;
- capture group (INTERVAL, LOOP_DELAY): at the marker that starts the next
  interval, if it sees the commit.

Which marker sees a commit follows the marker rule (section Outcomes where
requests meet). An update for the marker of cycle m takes the filter group at
edge m + D + 14, with the D in force after that marker, so a filter commit that
executes at edge m + D + 14 or m + D + 15 waits for the next pass. A publish
that executes at edge E while no pass runs or waits starts at edge E + 1, so a
COMMAND write that commits the filter group and publishes takes the new group.

A POSITION is loaded only if it was written since the last pulse commit took
effect. Pulses whose POSITION was not written keep stepping from where they
are. A shadow written between a commit and its latch point is taken with that
commit. CONTROL and COMMAND act when they are written.

Memories
~~~~~~~~

TABLE, DRIVE and TARGET are reached through the register port only while no
update or publish pass runs. A transfer to one of them, and a COMMAND write with
the swap or publish bit, waits on the DSP side until update_busy falls, and then
executes. cfg_ack is delayed by that wait, which is at most two passes (about
1,200 clk_dsp cycles). Two passes are met when a COMMAND publish executes at
edge m + 1 after an interval-ending marker of cycle m. It is acknowledged at
once and its pass runs right after that marker's update, so a TABLE, DRIVE or
TARGET access after it waits for both passes, about 1,100 clk_dsp cycles. The
same happens when a publish that waited for a pass executes at its end (edge
W + 1) while the marker of cycle W starts an update. SRAM contents survive both
resets and are random at power-up.

Outcomes where requests meet
----------------------------

A marker of cycle m decides on the state that a STATUS read executing at edge
m + 1 returns. Its own effects reach update_busy, interval_running,
swap_pending and active_table at edge m + 1, so a read at m + 2 shows them. The
commit pending bits that it takes clear, and overrun is set, at edge m + 2. For
a request that executes at edge E this gives:

- A pulse or capture commit, a swap command or a publish with E at or before m
  is seen by the marker, and one with E at m + 1 or later is not.
- A publish at edge m runs first, so an interval that the marker ends is an
  overrun. A publish at m + 1 runs after that marker's update (section
  Memories).
- A pass ends at the edge W of its last table write, and its swap is marked
  pending at the same edge. A read at W returns update_busy 1, and where no
  publish waits behind the pass, one at W + 1 returns update_busy 0 with
  swap_pending 1. A marker of cycle W therefore finds the pass ended with its
  swap pending and exchanges the tables. A marker of cycle W - 1 finds the pass
  running, so there is no exchange and the swap waits for the first marker
  after the pass ends. A STATUS read never returns update_busy 0 and
  swap_pending 0 together between the end of a pass and its exchange.
- After the clear that follows an overrun or a disable, an interval starts from
  the marker of the first cycle in which a read returns clear_busy 0. After
  rst_dsp_n it can start one cycle earlier (see below).

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - port access to TABLE, DRIVE or TARGET during an update or publish pass
     - waits until update_busy falls (section Memories), then executes on the
       memory as the pass left it
   * - port write to TABLE in the cycle of a swap
     - the write lands in the table that is idle when it executes; the order is free
   * - port read of TABLE after a swap
     - reads the table that is now idle
   * - setting written while in use
     - the datapath keeps the committed value until the group's next latch point
   * - commit written twice before its latch point
     - one commit, with the shadows as they are at the latch point
   * - swap command while a swap is pending
     - one swap at the next marker that sees the command; a command at edge
       m + 1 after a marker of cycle m that exchanges is a second swap
   * - swap or publish command during a pass
     - waits until the pass ends (as a memory access) and executes at W + 1;
       a swap command merges with the pass's swap unless the marker of cycle
       W exchanged the tables, after which it is a second exchange. A
       publish marks its own swap, so software does not command one as well
   * - publish while an interval runs
     - the pass runs; an interval that ends during it is an overrun
   * - marker while a swap is pending and no pass runs
     - the tables exchange at that marker; its sample uses the new table
   * - marker while a swap is pending and a pass runs
     - no exchange; the swap waits for the first marker after the pass ends
       (the marker of cycle W at the earliest)
   * - two crossings of one bin in flight in the capture pipeline
     - both samples are added; the read takes the newest sum in flight
   * - STATUS W1C in the cycle that sets the bit
     - the bit stays set
   * - transfer cut by rst_cfg_n
     - dropped: executed once or not at all, never replayed; no cfg_ack for it
   * - transfer that meets rst_dsp_n before it executed
     - executes after rst_dsp_n ends, on the reset state, then cfg_ack
   * - transfer that executed before rst_dsp_n, whose acknowledge was not yet seen
     - may execute once more after the reset, on the reset state; every register
       write gives the same result when repeated on the reset state
   * - acknowledge already in the clk_cfg synchronizer when the DSP side
       enters reset
     - cfg_ack appears and reports the transfer completed before that reset

With A2 the clk_dsp edge after which the DSP side is cleared (section Resets),
the row of a transfer that rst_dsp_n meets follows from its edges. It was met
before it executed when E comes after A2. It executed with its acknowledge not
yet seen when E is at or before A2 and no clk_cfg edge up to A2 has sampled the
acknowledge. Its acknowledge was already in the synchronizer when such an edge
has. A transfer whose request rises while the DSP side is in reset is met
before it executed. A register write met before it executed holds its value
after the reset, and one that completed before the reset is undone by it. For a
read, the first gives the value of the reset state and the second the value
read before the reset. When rst_cfg_n cuts a transfer that rst_dsp_n also
meets, the cut decides: the transfer executes once or not at all, and no
cfg_ack comes for it.

A STATUS read follows the same rows. Its value is STATUS as it stands at the
edge at which the read executes, so it depends on the side of the reset on
which that edge falls:

.. list-table::
   :header-rows: 1

   * - row of the STATUS read
     - value returned
   * - met before it executed
     - the reset state at its execution after the hold-off: overrun, adc_gap,
       drive_clipped, update_busy, swap_pending, the three commit pending bits,
       active_table and interval_running 0, clear_busy 1
   * - acknowledge already in the clk_cfg synchronizer
     - every bit as it was at its execution before the reset
   * - executed with its acknowledge not yet seen
     - either of the two above, as a whole: the value before the reset, or,
       if it executes again after the hold-off, the reset state's
   * - edges at one instant leave the row open
     - any value that one of the rows above gives

The bits that change during or just after the reset are these. update_busy
falls at the DSP side's clear, and a pass that was running is cut. swap_pending
falls at the clear, and no swap follows. clear_busy rises at the clear and
stays high through the clear of both banks. With U3 the clk_dsp edge at which
the DSP side leaves reset (section Resets), a read returns clear_busy 1 through
edge U3 + 511, so a read that executes after the hold-off shows it high.
interval_running falls at the clear and stays low until software sets
loop_enable again and an interval then starts, at the first marker with both
banks clear, which can already be the marker of cycle U3 + 511. The sticky bits
fall at the clear, and a set event in the cycle in which the clear comes is
lost with them. A read whose execution falls before the clear shows every bit
as it stood just before its execution edge, so a bit that the same edge changes
shows its old value.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - rst_dsp_n
     - 4 clk_dsp cycles
     - every clk_dsp register: settings, shadows, pending and sticky bits,
       phase, positions, pipelines, the DSP half of the handshake; table 0
       becomes active and bank 0 the first accumulating bank
     - SRAM contents, the clk_cfg side and a transfer waiting there
   * - rst_cfg_n
     - 4 clk_cfg cycles
     - the clk_cfg half of the handshake, cfg_ack, cfg_rdata
     - every clk_dsp register; the DSP keeps playing, capturing and correcting;
       the acknowledge synchronizer keeps sampling

Both resets are synchronized in their own domain on assertion and on release,
so every register in a domain, and every SRAM pin, changes on a timed path from
a clock edge of that domain. The DSP side enters reset at the third clk_dsp edge after
rst_dsp_n is sampled low and leaves it at the third edge after it is sampled
high, counting the sampling edge as the first. The clk_cfg side does the same
with clk_cfg. With test_mode = 1 the synchronizers are bypassed and the pins
drive the resets directly.

After the DSP side leaves reset it takes no transfer for 8 clk_dsp cycles. A
transfer whose acknowledge was on its way to the clk_cfg side when the DSP side
entered reset is then completed there, and the DSP side sees its request fall
before it could execute it a second time on the reset state. With T the clk_dsp
period and Tc the clk_cfg period, the edges are counted at the flops:

- A1 is the first clk_dsp edge that samples rst_dsp_n low. The acknowledge is
  cleared after A2 = A1 + T.
- The clk_cfg side can still capture the old acknowledge at an edge C0 up to
  d_clear after A2. d_clear covers the reset tree, the clear to output and the
  synchronizer's setup, 4.80 ns at the slow corner of the routed release 1.1
  layout.
- finish loads cfg_rdata and lowers the request at C2 = C0 + 2Tc. The fall
  reaches the clk_dsp request synchronizer within d_request (0.78 ns).
- U1 is the first clk_dsp edge that samples rst_dsp_n high. For a reset of the
  minimum 4 cycles it is at least 3T after A1, one cycle being lost where the
  assertion sample resolves late and the release sample early. The hold-off
  counts at U3 to U10, and the first transfer executes at U12 on the request
  sampled at U10.

The old transfer is therefore never executed again when C2 + d_request < U10,
that is 2Tc + d < 11T, with d = d_clear + d_request and 0.02 ns of clock skew,
about 5.6 ns. Since d does not scale with the clocks, the slowest clk_cfg
follows the clk_dsp grade:

.. list-table::
   :header-rows: 1

   * - clk_dsp
     - 11T - d
     - slowest clk_cfg
     - clk_dsp over clk_cfg, at most
     - margin at 30 MHz
   * - 120 MHz (releases 1.0 to 2.1)
     - 86.1 ns
     - 23.2 MHz
     - 5.17
     - 22.6%
   * - 140 MHz (release 3.0)
     - 73.0 ns
     - 27.41 MHz (36.486 ns)
     - 5.11
     - 8.6%

For any other clk_dsp the bound 2Tc + d < 11T gives the slowest clk_cfg. d is
measured on the routed layout at the slow corner, with the sign-off derates,
by make holdoff-delay: d_clear from the reset synchronizer through the
acknowledge's clear and its clear to output to the clk_cfg synchronizer's
setup, d_request, and the spread of the clk_dsp arrivals at the reset
synchronizer, the request synchronizer and the hold-off counter. make signoff
fails when d is over 5.6 ns. On release 4.4's layout d_clear is 1.67 ns,
d_request 0.81 ns and the spread 0.13 ns, so d is 2.61 ns (run r22). The
table keeps d = 5.6 ns, which is the more cautious. With release 3.0's
d = 4.58 ns, the figure of the probe below, clk_cfg could go down to
27.03 MHz at 140 MHz. A faster clk_cfg lowers the request sooner, so the
hold-off sets no bound on that side. A second execution would
also replace read_data before cfg_rdata takes it only beyond
2Tc + d_clear = 13T, which never binds first.

clk_cfg runs at most at half the clk_dsp frequency (a period of at least
14.286 ns at 140 MHz, 16.667 ns at 120 MHz). This limit comes from rst_cfg_n.
A memory read raises its acknowledge two clk_dsp edges after it executes. With
a faster clk_cfg, a rst_cfg_n of the minimum 4 clk_cfg cycles that cuts such a
read lets its acknowledge reach the port after the port has left reset and
raised its next request. That transfer is then completed by the old
acknowledge and never executed, and each following one by its predecessor's,
so a write is lost and the reads shift by one, each returning the data of the
transfer before it. The argument for the held words in the specification,
section Clocking, also needs a bound on clk_cfg, which this one covers.

A probe testbench (tests/probe/reset_holdoff_tb.sv, make check-reset-holdoff)
puts a minimum rst_dsp_n at every clk_dsp cycle of a read and of a write,
followed by the fastest next transfers, and checks every returned value and
acknowledge. It runs with clk_dsp at 7.143 ns in two forms.

Without delays, on the whole design, it passes with clk_cfg at 33.333 ns at
four phases, at 30.303 ns and at 36.486 ns, and fails at 66.667 ns, as it must.
The pin is then sampled low at four edges and C0 comes before A2, so this form
finds a fault only beyond about Tc = 6T.

The second form runs the register port, the register bank and both reset
synchronizers alone, with the two terms of the derivation added. The
acknowledge reaches the clk_cfg synchronizer d_clear late and the request
reaches the clk_dsp synchronizer d_request (0.71 ns) late, with the rest of d
on d_clear. rst_dsp_n falls 5 ps after a clk_dsp edge and rises 5 ps before
the fourth edge after it, so only three edges sample it low. This is the
zero-delay image of a minimum reset whose assertion sample resolves late and
whose release sample resolves early, and it leaves 11T from A2 to U10. Four
more cases stretch one clk_cfg low phase so that C0 comes 0.5 ps before
A2 + d_clear. The probe's margin is the time from the request's fall at the
clk_dsp synchronizer to U10.

.. list-table::
   :header-rows: 1

   * - d
     - slowest passing Tc
     - margin there
     - first failing Tc
   * - 5.6 ns
     - 36.486 ns
     - 1.5 ps
     - 36.487 ns
   * - 4.58 ns
     - 36.996 ns
     - 1.5 ps
     - 36.997 ns

The probe thus fails where 2Tc + d reaches 11T, as derived. The slowest clk_cfg
period at 140 MHz is 36.486 ns (27.41 MHz). make ci runs the second form at
33.333 ns and 36.486 ns with d = 5.6 ns and at 36.996 ns with d = 4.58 ns, and
checks that it fails at 37.5 ns and at 38.0 ns. The testbench's resets and
registers runs also use 36.486 ns, with rst_dsp_n in the same worst sampled
form, and drive the hold-off at its worst phase without delays, where a
hold-off one cycle shorter fails (specification, section Bench runs).

The register port watches cfg_req through rst_cfg_n. A master that holds cfg_req
high through that reset must still lower it for one cycle before its next
transfer is taken. With R1 the first clk_cfg edge that samples rst_cfg_n high,
the clk_cfg side leaves reset at R3, and the port's running flop, set at R3,
gates the start. After rst_cfg_n the port takes its first request at the
fourth clk_cfg edge after the pin is sampled high (R4), at the earliest, so a
request held high from R2 is taken at R4.

While the DSP side is in reset, ADC samples are ignored, dac_valid is low, and
no transfer executes. A pass cut by rst_dsp_n leaves the drive memory and the
idle table partly written: each entry holds either its old value or the one
from the pass, so the two can disagree, and software publishes again after such
a reset. After rst_dsp_n the capture unit clears both capture banks
(512 cycles, STATUS.clear_busy high), loop_enable is 0 and every pulse is
disabled, so dac_data stays 0 until a table has been loaded, a pulse enabled and
committed.

After rst_cfg_n the port accepts a new request only once the DSP side has
released any transfer that was in flight, which it does within a few clk_dsp
cycles of seeing the request fall. This rests on the clk_cfg limit above.
