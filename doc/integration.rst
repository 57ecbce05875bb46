Integration notes
=================

drongo_awg is a flat hard block of IHP SG13G2 with six SRAM macros inside. It
uses Metal1 to Metal5 for signals, Metal5 and TopMetal1 for its supply grid,
and leaves TopMetal2 to the chip. These notes give the chip team what it needs
to place, feed, clock and time one copy of it.

The sizes, pitches and delays below are those of the routed layout of run
r22_release (release 4.4), which passed the whole sign-off, unless they are
marked as an estimate or an assumption. Releases 1.0 to 3.1 have the outline,
macro places and pins of release 1.0 (run r06_release). Release 1.1 added nine clock
gates, release 1.2 stopped two unused SRAM reads by an ECO, release 2.0 is a
new layout of 1.2's function with spare cells, and release 2.1 (run
r10_release) added STATUS[10] by a metal-only ECO from those spares. Release
3.0 is release 2.1's function laid out again for clk_dsp at 140 MHz (7.143
ns), a speed grade of the same block: same outline, pins, pin order and LEF
pins, and its workload takes 39.8 mW at 140 MHz. Release 3.1 is the same
layout. Release 4.0 is release 3.1's block in a compact outline, 20% smaller:
same function, clocks, budgets, pin names, pin edges and pin order, at new pin
positions, so a chip that used the 3.1 LEF must place it again and move the
wires at its west, north and east pins. Release 4.1 is release 4.0's block
with its SRAM clocks and read register clocks built as branches: the same
outline, pins and LEF, and new Liberty timing (section Clocks). Release 4.2
is release 4.1's block with those branches set on their routed wires: the
same outline, pins and LEF again, and new Liberty timing. Release 4.3 is
release 4.2's layout and views. Release 4.4 is laid out again with a
corrector fix and the reset clears into the SRAM pins timed: the same
outline and pins, and new views (the release record gives their checksums).

Placement and orientation
-------------------------

The die of releases 4.0 to 4.4 is 1735.775 x 1084.860 um (1,883,073 um2), a 1.6:1
rectangle, with the core of 1695.36 x 1039.50 um at (20.16, 22.68). The
specification, section Compact outline, derives it from release 3.1's final
layout. Releases 1.0 to 3.1 are 1941.41 x 1213.38 um.

The chip places one copy beside the converters of its cavity, with the block's
south-west corner next to the chip's clock pad, so that clk_dsp reaches its pin
on a short direct route. The block is laid out for orientation N. A mirrored
copy (FN, FS or S) keeps every pin on the routing direction of its layer and is
electrically the same block, but moves the clock pins away from the pad side
that the clock budgets assume. A rotation by 90 degrees puts the Metal2 pins
across their preferred direction and is not supported.

The chip routes nothing over the block below TopMetal2. The LEF closes the
whole die on Metal1 to TopMetal1 with one obstruction on each layer. On
TopMetal1 the supply pins lie inside that obstruction, and they are the only
shapes that the chip reaches there.

Pins
----

The signal pins sit on the die edge and are reached from outside the block.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span, um
   * - south, at the west corner
     - Metal2
     - clk_dsp, clk_cfg, rst_dsp_n, rst_cfg_n
     - x = 56.6 to 59.5
   * - south, west end
     - Metal2
     - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - x = 60.5 to 192.0
   * - west
     - Metal3
     - register port: cfg_req, cfg_write, cfg_addr[11:0], cfg_wdata[31:0],
       cfg_ack, cfg_rdata[31:0]
     - y = 494.3 to 680.0
   * - north, in the gap west of the playback tables
     - Metal2
     - timing receiver: tmr_freq[31:0], tmr_marker
     - x = 709.4 to 838.1
   * - east
     - Metal3
     - converters: adc_data[13:0], adc_valid, dac_data[15:0], dac_valid
     - y = 294.0 to 730.0

The north pins sit at y = 1084.5 um and the east pins at x = 1735.4 um, on
the new die edges. Release 3.1's spans were x = 56.6 to 192.0 um (south, the
same), y = 726.6 to 912.2 um (west), x = 918.7 to 1047.4 um (north) and
y = 294.0 to 730.0 um (east, the same).

The pin coordinates stand in the LEF. Each edge keeps release 3.1's pins, in
the same order and at the same spacing: the flow places them from release
1.0's plan (flow/pin_plan.tsv), moves the east and north pins out to the new
die edges, and slides the west and north groups along their edges into the new
regions. make signoff compares the hand-off LEF with release 3.1's pins: same
names, layers, shapes, edges and order. Pins
are two routing tracks apart or more, 0.96 um on Metal2 and 0.84 um on Metal3,
so the chip's wires to a pin group must fan out from that pitch. Timing takes
each input to be driven by a cell as strong as sg13g2_buf_4 and each output to
see at most 20 fF.

The chip's wires into the inputs can be long, and the chip's router and
antenna deck see the block only through its abstract. Every input, the clocks
and resets included, therefore has an sg13g2_antennanp diode inside the block
at the core edge beside its pin, and the LEF gives each signal pin its antenna
figures, summed from the final DEF and the kit's cell LEFs by the hand-off
step:

.. list-table::
   :header-rows: 1

   * - pins
     - ANTENNAGATEAREA, um2
     - ANTENNADIFFAREA, um2
     - what is on the net inside the block
   * - inputs (108)
     - 0.1807 on most pins, up to 1.4508 on clk_dsp and clk_cfg
     - 2.0154 on every input
     - the input buffer or clock root buffer (a few mux or flop pins on
       test_mode, scan_en and three scan inputs), and the diode
   * - outputs (58)
     - none
     - 0.7086 on every output
     - the sg13g2_buf_1 that drives the pin, and nothing else

The chip can rely on the diode of every input: a chip wire that lands on an
input pin is joined to 2.0154 um2 of diffusion inside the block. An output is
joined only to its driver's diffusion. The LEF also keeps the partial metal
areas and ratios of the block's own wiring that the abstract writer gives.

Power
-----

VDD and VSS are vertical TopMetal1 straps over the core height, 4 um wide.
VDD and VSS alternate 39.36 um apart, a pair every 78.72 um, with 21 VDD and
22 VSS straps in release 4.0 (24 of each before), the first VSS strap centred
at x = 39.84 um and the first VDD strap at x = 79.2 um. They are the block's
supply pins, and the block has no ring. Below them the block has Metal5 straps
and the Metal1 rails of its rows (specification, section Power grid). The
SRAMs' array supply is tied to VDD inside the block.

The chip feeds the block through its TopMetal2 straps, which run east to
west across the block, with vias down to each TopMetal1 strap of the same net
that they cross. The block's IR figure assumes a VDD and VSS pair of chip
straps every 200 um, so that each TopMetal1 strap is fed at five points or more
(signoff/drongo_awg.power.toml lists the 215 feed points of release 4.0). That pitch is an
assumption of ours, not a figure of the chip.

The requirement allows 3% of static drop per rail from the chip's supply to
the cells, shared between the chip's grid and the block. At the workload's
39.56 mW (typical corner, 140 MHz, run r22_release; 39.43 mW in release 4.2,
39.52 mW in release 4.0, 39.8 mW in release 3.0, 34.4 mW at 120 MHz in release
2.0) the block's own drop below the crossings is 0.05% per rail (0.61 mV), so the chip's grid may take up
to 2.9% from its pads to the crossings. A strap fed at one end only would add about 0.7%
(estimate), which still leaves the chip 2.2%.

Clocks
------

clk_dsp (140 MHz from release 3.0, 120 MHz before) enters at the south-west
corner beside the chip's clock pad. clk_cfg (30 MHz) enters beside it, and is
asynchronous to clk_dsp.

Release 3.0 is signed off with clk_dsp at 7.143 ns at the slow corner. Any
longer clk_dsp period keeps every setup check, since the port budgets below
are in ns from the clock pin or the register mean. Hold, insertion delay and
skew do not depend on the period. The reset hold-off sets the slowest clk_cfg
for each clk_dsp, and clk_cfg runs at most at half the clk_dsp frequency
(section Resets).

The converter ports are timed against the clk_dsp pin, not against the
registers inside. The block takes the converters to be clocked from the same
pad, with the same delay from the pad to the converters as to the block's
clk_dsp pin. Any difference between the two is taken from the converter
budgets, so the chip should route clk_dsp from the pad to the pin directly, with
no clock tree in front of the block, and match the converter clocks to
that route. Measured at the pins against the rising edge on clk_dsp:

- dac_data and dac_valid change no earlier than an edge and settle by
  2.69 ns after it (7.143 - 4.2 - 0.25), which leaves 4.2 ns to the DAC after
  0.25 ns of clock uncertainty (3.88 ns at 120 MHz).
- adc_data and adc_valid must be stable from 3.8 ns after an edge until the
  next edge. They may change right at the edge (minimum input delay 0), and
  the block adds the hold padding inside.

The block's clk_dsp insertion delay, at most 2.7 ns at the slow corner, is
spent inside these budgets. In the final layout of release 4.4 it is 1.59 ns
at most at the slow corner, 1.45 ns on average over the registers, and the
skew over all sinks is 0.547 ns (release 4.2: 1.63, 1.46 and 0.550 ns). The
SRAM clock pins lead the register mean by 0.31 to 0.41 ns, each write pin with
its read pin's lead, and the SRAM read registers lag it by 0.11 to 0.13 ns,
which widens the SRAM reads at 140 MHz;
the converter registers sit near the mean. The Liberty views carry these
arrivals; their port budgets are those of release 4.0.

The timing receiver's inputs (tmr_*) get 3.3 ns of input delay, and the
register port 13 ns on its inputs and outputs, both against the mean clock
arrival at the block's registers. The specification, section Clocking, derives
the clock budgets.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
on assertion as well as on release, so its clock must run while it is
asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - rst_dsp_n
     - 4 clk_dsp cycles
     - resets the DSP side, keeps the SRAM contents and the register port
   * - rst_cfg_n
     - 4 clk_cfg cycles
     - resets the register port, while the DSP keeps running

Each side enters reset at the third edge of its clock after the pin is sampled
low and leaves it at the third edge after the pin is sampled high. The resets
can be asserted alone or together. After rst_dsp_n the block clears its capture
banks (512 clk_dsp cycles) and plays zeros until software has loaded a table
and enabled a pulse. The register port waits 8 clk_dsp cycles after rst_dsp_n
before it forwards a transfer, which holds while 2Tc + d < 11T, with T the
clk_dsp period, Tc the clk_cfg period and d = 5.6 ns. With clk_dsp at 140 MHz
clk_cfg must run at 27.41 MHz or faster, a period of at most 36.486 ns
(23.2 MHz at 120 MHz). clk_cfg runs at most at half the clk_dsp frequency (a
period of at least 14.286 ns at 140 MHz), because the acknowledge of a memory
read that a minimum rst_cfg_n cuts could otherwise complete the next transfer
in its place. The interface note, section Resets, gives the derivation and the
full behaviour, and its section Outcomes where requests meet gives what
software sees of a transfer that a reset meets.

A reset clear switches SRAM address, data and enable pins one reset-tree
delay after the clk_dsp edge at which the synchronized reset asserts. These
paths run through a register's clear-to-output arc, which static timing
leaves out by default. The layout times them, and make signoff fails on
negative setup slack at the slow corner or hold slack at the fast corner at
any SRAM pin or clock-gate enable on such a path (specification, section
Resets). A chip-level timing run with the clear arcs on also sees the clears
into the clk_dsp registers and the ports, which need no timing for the
reason given there.

Scan and test mode
------------------

In functional use, test_mode and scan_en must be tied to 0. All flops of the
function are scan flops, in eight chains stitched by location. Each chain
holds flops of one clock. From release 1.1, nine clock gates inside the block
stop the clock of registers that hold their value; scan_en at 1 opens them
all, so shift reaches every flop of the chains, and in capture (scan_en at 0)
they follow their functional enables. The chip sees no gate at the pins.

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - scan_en
     - 1 shifts all chains, and holds the nine clock gates inside the block
       open
   * - test_mode
     - 1 bypasses the reset synchronizers, so that the pins drive the resets
       directly
   * - scan_in[6:0], scan_out[6:0]
     - chains 0 to 6, on clk_dsp, 526 flops in chains 0, 2 and 4 and 527 in
       each other
   * - scan_in[7], scan_out[7]
     - chain 7, on clk_cfg, 85 flops

In release 2.1 one register was in no chain: drive_clipped (STATUS[10]), a
spare flop that the metal-only ECO took. From release 3.0 it is an ordinary
register of the RTL (u_register_bank.drive_clipped), reset by rst_dsp_n and
in chain 5 like every other flop.

The shift mode holds scan_en and test_mode at 1 and runs both clocks at
20 MHz, with 10 ns of input and output delay on the scan ports. The tester holds
both resets high while it shifts. Capture is run at the shift clock. The order
of each chain can be traced in the gate netlist. The flow also lists it at
placement (build/drongo_awg/place/scan_chains.tsv), but that list is not one of
the hand-off views.

Register port
-------------

The register port is a request and acknowledge interface on clk_cfg with a
12-bit word address and 32-bit data. The master holds cfg_req and the transfer
until a one-cycle cfg_ack, and lowers cfg_req for at least one cycle before the
next transfer. An access to a table, the drive or the target can wait up to two
corrector passes (about 9 us at 140 MHz) for its acknowledge. The interface
note, section Register port, gives the protocol, the register map and the
outcome of meeting requests.

Spare cells
-----------

From release 2.0 the block carries groups of spare cells for metal-only
ECOs (specification, section Spare cells): 570 spares named spare_gNN_KIND_k,
every input tied low by hold cells spare_gNN_hold_k, outputs open, spare
flops with their clock tied and their reset held. They appear in the gate
netlist and the GDS, they draw leakage only, and the Liberty models and the
SDC know nothing of them. A chip-level check that lists unclocked registers or
unloaded outputs will name them. They are in no scan chain.

Release 2.1 took 11 of them for STATUS[10] by a metal-only ECO. Release 3.0 is
a new layout with the function in the RTL, so all 570 spares are free again,
in the same 30 groups. Release 4.0's smaller band needs 23 groups for the same
250 um reach: 437 spares and 138 hold cells.

Views
-----

All views are rebuilt by make from a clean checkout, with the kit and the
installed tools only. make layout builds the routed block and its GDS, make
handoff writes the views below into build/drongo_awg/handoff/, and make
signoff rebuilds them before judging the layout. The release record lists each
view's size and checksum and what was read of it. Releases 1.0 to 1.2 rebuild
from their commits (release notes, section Releases).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - drongo_awg.gds
     - the routed block, with the kit's cell and SRAM layouts merged in
   * - LEF
     - drongo_awg.lef
     - outline, signal pins on Metal2 and Metal3 with their antenna figures,
       VDD and VSS pins on TopMetal1, and one obstruction over the whole die
       on each of Metal1 to TopMetal1
   * - Liberty
     - drongo_awg_slow.lib, drongo_awg_typ.lib, drongo_awg_fast.lib
     - one timing model for each corner, each written in a session with that
       corner alone and with no driving cell on the ports
   * - gate netlist
     - drongo_awg.v
     - the final Verilog netlist, with scan stitched, the input diodes and
       the spare cells with their hold cells, without fill cells
   * - SPEF
     - drongo_awg_slow.spef, drongo_awg_typ.spef, drongo_awg_fast.spef
     - one for each corner, from one extraction of the final layout with the
       kit's nominal rules, with every capacitance scaled by 1.12 for slow and
       0.88 for fast
   * - SDC
     - drongo_awg_func_slow.sdc, drongo_awg_func_typ.sdc,
       drongo_awg_func_fast.sdc and the same three for shift
     - one for each mode and corner, written from the routed block. The
       budgets of the timing receiver, register port and scan ports refer to
       the clock pin of a register at the mean clock arrival of the block's
       tree at that corner, as sign-off picks it, and the crossing bounds name
       the block's own cells, so both hold for this netlist only.

Each corner pairs the cells with the SRAM views of the same supply:

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM views
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C, since the kit has no fast SRAM view at -40 C

The gate netlist with the SPEF and the SDC of the block is the reference for
flat timing, and in OpenSTA it reproduces sign-off's slack to within 1 ps in
every mode and corner (run r09_release). A timer that derates the clock arrival
at an output delay's reference pin reads the register port's hold up to 8 ps
lower at the fast corner. The SDC gives the budgets of the timing receiver, the
register port and the scan ports against a register clock pin inside the block,
so it serves the netlist only. A top that times the block through its Liberty
models must state those budgets against the port clocks instead, shifted by the
clock arrival at that pin (about 1.66 ns for clk_dsp and 0.76 ns for clk_cfg at
the slow corner, run r09_release).

The Liberty models keep the ports' setup, hold and output delays. At the slow
corner they agree with flat timing of the same ports within 5 ps on the
converter ports, the timing receiver, the register port's inputs (9 ps on the
hold of cfg_addr) and the scan inputs (run r09_release). The register port's
and the scan outputs read 71 to 163 ps pessimistic, since the flat block
credits clock reconvergence that a model cannot hold. The models leave out
exceptions that are given with -through or -to, so a top that times the block
through them sees the crossing bounds as unconstrained paths. The reset inputs
are asynchronous and synchronized inside, and the block bounds their wires with
a delay that leaves the clock tree out. A model can only state a setup check
against the clock at the synchronizer, which reads looser than that bound by
the insertion delay, so the chip should not time the resets through the models.

Metal fill and density
----------------------

The block holds no metal or active fill; its rows hold filler cells only, with
no decap. The chip's fill may fill the block's area on every layer, Activ and
GatPoly to TopMetal2, keeping the kit's spacing to the block's shapes. The
block's SPEF has no fill, so fill adds some capacitance to its nets. At the
slow corner the block has 1.075 ns of setup slack, and added capacitance slows
the fast-corner paths, which helps hold. The kit's density rules are judged at
the chip, after fill.

TopMetal2
---------

The block draws no TopMetal2 shape, so it needs no keep-out on that layer. The
chip's TopMetal2 over the block, straps and rings included, must keep 5 um
between TopMetal2 lines where one of them is wider than 5 um and they run side
by side for over 50 um (the kit's TM2.bR).

What was not checked
--------------------

- The kit's density rules were not run on the block, because it holds no fill
  and density is a property of the chip after fill.
- The antenna figures in the LEF cover the block's side of each pin. The
  strict antenna deck was run on the block's GDS alone (runs r09_release and
  r10_release), not with any chip wiring.
- Timing through the Liberty models leaves out -through and -to exceptions,
  as above.
- The fast corner pairs cells at -40 C with SRAMs at -55 C, the nearest view
  that the kit has.
- No ATPG of the block was run, and the synchronizers' MTBF is an estimate
  with an assumed resolution constant (specification, section Reset hold-off
  and synchronizers). Sign-off judges neither (run r22_release).

Known limits
------------

These were found by the runs or by reading their results, and are left as
they are. Each figure names the run that gave it.

Kit, sign-off and views:

- The kit's fast SRAM views are at -55 C, and sign-off pairs them with the
  cells at -40 C.
- The kit's DRC density rules were not run. The block holds no fill, and
  density is judged at the chip after fill.
- The antenna margin acts on the nets that the router reads above 176 after
  its first detailed route. The second detailed route cures what it changes
  with bridges and no margin. The strict run fails make signoff above 180
  (release 4.4: 175.0, run r22_release).
- Equivalence. Sign-off's register-by-register rtl check leaves 392 of its
  12,656 compare points (u_corrector.stage3_delta and the logic behind it) on
  20,000 random cycles (run r18_release; 12,635 before release 3.0). The
  project's own proof covers that logic: the final netlist is proven equal to
  the RTL at every output and at every input pin of the SRAM macros and clock
  gates (1,417 points, run r22_release), with registers matched by function.
  Both proofs hold scan_en and test_mode at 0, so the scan path rests on the
  scan shift simulation. The SRAMs are compared at their pins only, and with
  two clocks neither proof judges glitches on clocks and resets or the
  crossings, which sign-off's crossings check covers by structure.
- The LEF abstract closes TopMetal1 over the whole die apart from the supply
  pins. The Liberty views leave out exceptions given with -through or -to,
  and the hand-off SDC's port budgets refer to a register clock pin, so it
  serves the gate netlist only (section Views).
- The floorplan check reads the routing-layer settings of the placement
  scripts only.

Clock and timing:

- Skew at 140 MHz is the tight figure. The 0.6 ns limit over all sinks counts
  the longest SRAM lead plus the latest register, and every 2P read needs
  0.525 ns of lead plus lag (its read budget at the SRAM leaf's 0.07 ns clock
  slew, 5% of its uncommon clock delay, the 0.08 ns of the setup goal and
  0.005 ns of routing after the clock tune). Release 4.2 sets the branches on
  the routed, extracted wires, since routing moved release 4.1's read
  registers 0.02 to 0.04 ns later than the global route estimate through the
  layer values of the wire model (run r19, section Drift). The target of
  0.57 ns keeps 0.03 ns under the limit for a metal-only ECO, and release
  4.4's routed skew is 0.547 ns (run r22_release). An ECO build is held to the limit itself, with the
  floors less 0.005 ns, and must keep the branch and tap nets (design review,
  R42-6).
- The 2P reads lie 0.011 to 0.015 ns above their floor, since the skew pays
  for every picosecond above it, so setup slack is +0.120 ns (release 4.1:
  +0.140 ns, 4.2: +0.116 ns), 0.040 ns over the goal of +0.08 ns, on a read
  of capture bank 1 (run r22_release).
- The floors' 0.005 ns routing term bounds what the tune's last routing moves
  a read's sum, not a read register group's lag. On release 4.2's layout the
  sizes pass resized capture bank 0's read register branch, and its rerouted
  nets made the bank's four read register groups 0.009 to 0.010 ns later than
  the tune had them, while its lead shortened from 0.381 to 0.377 ns. Its sum
  grew by 0.005 ns and the skew by 0.001 ns (run r20_release, read register
  groups). After that routing only the sums and the skew are held, by the
  final clock check.
- The clock tune chooses its branch forms on the routed wires of the layout
  it is given, so a change elsewhere in the layout can give other forms with
  the same skew. On trial c2, before review R42-8's fix, moving one cell by
  4.8 um beside capture bank 0 gave leads of 0.380 to 0.388 ns instead of
  0.42 to 0.44 ns and 0.545 ns of routed skew (run r19). The release's own
  forms were not tried under such a move. Lag buffers are judged on estimated
  wires in the first pass and set on extracted ones in the second (R42-10).
- The final clock check has arrivals but no paths, so it holds each kind's
  floor. A read's own floor, from its uncommon clock delay, is held by the
  tune on the wires before its last routing (run r20_release, section What
  sign-off did not check).
- No hold repair follows the clock tune, so hold on the paths round the
  retuned branches is judged only by the flow's final timing and by sign-off.
  On release 4.2's layout, at the fast corner, hold into the read registers
  is +0.086 ns and out of them +0.180 ns (run r20_release; design review,
  R42-12). On release 4.4's the flow's worst hold is +0.071 ns, on a clk_cfg
  output at the fast corner (run r22_release).
- Sign-off's worst hold slack is +0.069 ns (release 4.2: +0.046 ns), at the
  fast corner in both modes, where the flow's worst is a clk_cfg output
  (u_register_port.cfg_rdata[22] to its pin) outside the clock branches (run
  r22_release). Hold has no goal beyond being met.
- The worst SRAM clock slew is 0.063 ns against the 0.07 ns that the floors
  assume (run r22_release). The tune keeps no form over it.
- The first global route leaves two gcell edges one track over the adjusted
  capacity of the layer adjustments, with free tracks left, and the detailed
  route ends with no violation. Its tightest gcell, over the west part of the
  band, is at 88% of what the detailed router can fill (run r16_release;
  release 3.1: 76%).
- The clock tree's leaf count moved by up to 300 buffers with the placement
  alone in the trials of run r09_release. The leaf slew aim of 0.12 ns is set
  so that it does not rest on the tool's default.

Resets and verification:

- After rst_dsp_n the register port waits 8 clk_dsp cycles, which holds while
  2Tc + d < 11T (clk_cfg period at most 36.486 ns, 27.41 MHz, at 140 MHz;
  23.2 MHz at 120 MHz; interface note, section Resets), with d = 5.6 ns from
  release 1.1's layout. make signoff fails when d is over 5.6 ns, and release
  4.4's layout measures 2.61 ns (run r22_release). The probe's delay form passes at
  the bound and fails 1 ps beyond it, but it models d and the lost
  synchronizer cycle rather than simulating the layout, and the testbench,
  with no delays, shows a hold-off one cycle short only at the worst phase
  at 36.486 ns.
- The testbench's clocks toggle every half period rounded to 1 ps, so its
  runs apply clk_dsp at 7.144 ns and clk_cfg at 33.334 ns (36.486 ns
  exactly). The bench's edge model leaves a reset meeting undecided where the
  two clocks have an edge at one instant, in test mode and where a memory
  transfer may wait on a pass. Such a meeting passes with any outcome that
  some row of the interface note allows, and each run counts them (design
  review, RB-02).
- The registers run covers seeds 1 and 2 at both clk_cfg periods in four
  passes of one run, and the two resets runs two passes each, since sign-off
  takes at most twelve runs.
- The bench is zero-delay, so a reset edge that reaches an SRAM pin late
  (DR-16) or a clear that meets a sampling edge (DR-18) rests on timing (the
  reset clear check, from release 4.4) and the crossings check, not on
  simulation.
- The marker run's publishes at the end of a pass take the pass end from the
  design's own SRAM writes, so the marker rule at W is judged by the test's
  own expectations, and they cover publish passes only: no run ends an update
  pass with a swap pending and a marker at its last table write (design
  review, R44-1).
- STATUS[10] may be set at random by an update over drive entries never
  written since power-up (interface note, Register map). The bench cannot
  tell from the pins whether a set or a clear of a sticky STATUS bit wins in
  the same cycle. The STATUS clear probe (make check-status-clear) does, with
  clk_cfg at five clk_dsp periods, at 33.333 ns and at 36.486 ns, on the RTL
  only, since it watches internal signals to line the two up, and with one
  coincidence per bit and clock pair.

- The STATUS sweep of the resets runs sets adc_gap, the commit pending bits,
  active_table and interval_running before each reset, but not overrun,
  swap_pending or drive_clipped. Only the read after rst_dsp_n cuts an update
  pass has update_busy and drive_clipped high before its reset, and no STATUS
  read met by rst_dsp_n has overrun or swap_pending high before it
  (specification, Verification plan; design review, R43-6). Bits that change within the window of one side of
  the reset are masked there; the resets runs of run r21 masked none.

ECO, spares and power:

- Spares: a change bigger than a group takes cells from neighbouring groups,
  whose wires the ECO must time (design review, SP-02). The groups carry no
  antenna diodes, so a metal-only ECO cures antennas with bridges alone.
- The read rank keeps the last live table word between pulses, and the stage
  3 adders keep toggling on it: 0.24 mW of the 1.93 mW that release 1.2 saved
  went back there (run r08_release).
