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

What stays open is listed in the release record and in the README under Known
limits. None of it is a failed check.
