Integration notes
=================

drongo_awg is a flat hard block of IHP SG13G2 with six SRAM macros inside. It
uses Metal1 to Metal5 for signals and TopMetal1 for its supply straps, and
leaves TopMetal2 to the chip. The chip places one copy beside the converters of
its cavity, with the block's south-west corner next to the chip's clock pad.

No layout has been built yet. Each size, pitch and delay below that is not a
requirement is marked as an estimate or a planned value, and is replaced by the
measured figure once the block is routed.

Views
-----

All views are rebuilt by make from a clean checkout, with the kit and the
installed tools only. The Makefile's hand-off target writes them into the build
folder, and its sign-off target rebuilds them before judging them.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block, with the kit's SRAM layouts merged in
   * - LEF
     - outline, signal pins on Metal2 and Metal3, VDD and VSS pins on
       TopMetal1, obstructions on Metal1 to TopMetal1 over the whole block
   * - Liberty
     - one timing model for each corner: slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C, written with no driving cell on the ports
   * - gate netlist
     - the final Verilog netlist, with scan stitched
   * - SPEF
     - one for each corner, from the final layout: maximum RC with slow,
       nominal with typical, minimum with fast
   * - SDC
     - one for each mode, func and shift, naming ports only

The kit's SRAM views have no fast corner at -40 C, so the fast views pair the
cells at 1.32 V and -40 C with the SRAMs at 1.32 V and -55 C.

Outline and pins
----------------

The die is about 1961 x 1226 um (estimate), a 1.6:1 rectangle. Its size is
recomputed from the synthesized area and fixed at RTL freeze. The chip routes
nothing over the block below TopMetal2.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - south, at the west corner
     - Metal2
     - clk_dsp, clk_cfg, rst_dsp_n, rst_cfg_n
   * - south, west end
     - Metal2
     - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
   * - west
     - Metal3
     - register port: cfg_req, cfg_write, cfg_addr[11:0], cfg_wdata[31:0],
       cfg_ack, cfg_rdata[31:0]
   * - north, near the middle
     - Metal2
     - timing receiver: tmr_freq[31:0], tmr_marker
   * - east
     - Metal3
     - converters: adc_data[13:0], adc_valid, dac_data[15:0], dac_valid

The pin coordinates come from the flow's pin script and stand in the LEF. The
planned pin pitch is 5 um. Timing takes each input to be driven by a cell as
strong as sg13g2_buf_4 and each output to see at most 20 fF.

Power
-----

VDD and VSS are TopMetal1 straps that run over the full height of the block,
10 um wide, with a VDD and VSS pair every 150 um (planned). They are the
block's supply pins, and the block has no ring. The SRAMs' array supply is tied
to VDD inside the block.

The chip feeds the block through its TopMetal2 straps, which run east to
west across the block, with vias down to each TopMetal1 strap of the same net
that they cross. We assume a VDD and VSS pair of chip straps every 200 um
(planned, to be confirmed by the block's grid run), so that each TopMetal1 strap
is fed at six points or more. The block's static IR drop of at most 3% per rail
is measured from those crossings down, so the drop in the chip's grid up to the
crossings comes on top of it, from the chip's share of the supply budget.
We estimate the block at about 80 mW at the typical corner and its drop well
under 1%. A strap fed at one end only would add about 0.5% (estimate).

The block draws no TopMetal2 shape, so it needs no keep-out on that layer. The
chip's TopMetal2 over the block, straps and rings included, must keep 5 um
between TopMetal2 lines where one of them is wider than 5 um and they run side
by side for over 50 um (the kit's TM2.bR).

Clocks
------

clk_dsp (120 MHz) enters at the south-west corner beside the chip's clock pad.
clk_cfg (30 MHz) enters beside it, and is asynchronous to clk_dsp.

The converter ports are timed against the clk_dsp pin, not against the
registers inside. The block takes the converters to be clocked from the same
pad, with the same delay from the pad to the converters as to the block's
clk_dsp pin. Any difference between the two is taken from the converter
budgets, so the chip should route clk_dsp from the pad to the pin directly, with
no clock tree in front of the block, and match the converter clocks to
that route. Measured at the pins against the rising edge on clk_dsp:

- dac_data and dac_valid change no earlier than an edge and settle by
  3.88 ns after it (8.333 - 4.2 - 0.25), which leaves 4.2 ns to the DAC after
  0.25 ns of clock uncertainty.
- adc_data and adc_valid must be stable from 3.8 ns after an edge until the
  next edge. They may change right at the edge (minimum input delay 0), and
  the block adds the hold padding inside.

The block's clk_dsp insertion delay, at most 2.7 ns at the slow corner, is
spent inside these budgets.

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
and enabled a pulse. The interface note, section Resets, gives the full
behaviour.

In functional use, test_mode and scan_en must be tied to 0. With test_mode at 1
the reset synchronizers are bypassed and the pins drive the resets directly.

Scan
----

All flops are scan flops, in eight chains stitched by location. Each chain
holds flops of one clock.

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - scan_en
     - 1 shifts all chains and opens the clock gates
   * - test_mode
     - 1 bypasses the reset synchronizers
   * - scan_in[6:0], scan_out[6:0]
     - chains 0 to 6, on clk_dsp, about 570 flops each (estimate)
   * - scan_in[7], scan_out[7]
     - chain 7, on clk_cfg, about 90 flops (estimate)

The shift mode holds scan_en and test_mode at 1 and runs both clocks at
20 MHz, with 10 ns of input and output delay on the scan ports. The tester holds
both resets high while it shifts. Capture is run at the shift clock. The chain
lengths and order come with the gate netlist.

Register port
-------------

The register port is a request and acknowledge interface on clk_cfg with a
12-bit word address and 32-bit data. The master holds cfg_req and the transfer
until a one-cycle cfg_ack, and lowers cfg_req for at least one cycle before the
next transfer. An access to a table, the drive or the target can wait up to one
corrector pass (about 5 us) for its acknowledge. The interface note, section
Register port, gives the protocol, the register map and the outcome of
meeting requests.
