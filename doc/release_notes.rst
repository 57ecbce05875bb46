Release notes
=============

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
  clk_dsp at least about 4 times clk_cfg;
- the RTL reads the active playback table with no pulse live, and a publish
  reads the target memory without using it.
