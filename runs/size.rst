Filter length from the first synthesis
======================================

The filter length TAPS is the one parameter that moves the size (planned 12,
accepted 8 to 16). We synthesized the full RTL at the slow corner and 8.333 ns
with each length and counted the synthesized cells without buffers, ties and
macros (the synthesis report's own count, written to synth_count.txt).

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - distance from 32,000
   * - 8
     - 25,379
     - -6,621
   * - 12
     - 30,306
     - -1,694
   * - 13
     - 31,478
     - -522
   * - 14
     - 32,639
     - +639
   * - 16
     - 35,148
     - +3,148

TAPS = 13 comes nearest, so it is the default in rtl/drongo_awg.sv. Each tap
adds about 1,160 cells (a 16 x 14 multiplier, a 34-bit adder and its
registers). The runs were `make synth BUILD=build/taps_N TAPS=N`; the counts
at 8 and 16 are from the first flow run on the same RTL.
