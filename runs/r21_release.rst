r21: release 4.3, bench and hand-off documents
==============================================

Release 4.3 is release 4.2's layout with a testbench that judges every STATUS
read met by rst_dsp_n by its row of the interface note, an ECO change report
that measures every point of a route path, and a short README with a small
outline picture. The RTL, constraints, flow, settings, floorplan and pins are
release 4.2's, and the layout must rebuild byte for byte. The design review
(section Bench and hand-off documents, release 4.3) holds findings R43-1 to
R43-10. This record holds the bench runs before and after, the STATUS reads
met by rst_dsp_n by row, the mutants of the new check, the change report made
again, and the release run.

The layout is run r20's, byte for byte; its full-size picture is r20's
(images/r20_release.png). The README's picture (make outline-map):

.. image:: ../doc/images/outline.png

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - effect
   * - STATUS reads met by rst_dsp_n judged by their row, on one side of the
       reset at a time (before: request to A1; after: U11 to cfg_ack), bits
       that change in a side's window masked and counted
     - review R43-1, R43-8, R43-9
     - 49 and 50 such reads per resets run, none masked (below)
   * - a STATUS sweep in the resets test, with adc_gap, the commit pending
       bits, active_table and interval_running set before each reset, and
       two rounds that read STATUS first after a minimum reset
     - review R43-1, R43-4, R43-6
     - resets runs 27% longer in clk_dsp cycles
   * - the model's clear at a reset drops every change, pass and clear
       window; the clear after a reset is unsure only at its end
     - review R43-4, R43-5
     - no bit masked in the reads that rst_dsp_n meets
   * - wire_length() of the ECO change report reads every point of a path
     - review R43-2
     - no report changes (no path of more than two points)
   * - README at 11,947 characters with a 30 KB outline picture; releases in
       the release notes, known limits in the integration notes
     - review R43-3
     - the README of release 4.2 was 21,148 characters with a 2.2 MB picture

Bench runs
----------

Release 4.2's bench (d6737b9) and release 4.3's on the RTL. Cycles are the
four-state simulator's (make check-bench, run r21's folders old1 and new5);
times are sign-off's own Verilator runs of each run (`signoff run --only
bench` on clones of d6737b9 and of 4858b3c, walltime from each run's log).
Every run passed with both benches. The ten runs other than resets print the
same log with both benches, line for line, and the workload run is unchanged,
so the power figure stands.

.. list-table::
   :header-rows: 1

   * - run
     - clock pair (clk_dsp, clk_cfg ns)
     - cycles, 4.2 bench
     - cycles, 4.3 bench
     - Verilator s, 4.2
     - Verilator s, 4.3
     - pass
   * - workload seed 1
     - 7.143, 33.333
     - 81,710
     - 81,710
     - 0.456
     - 0.359
     - both
   * - bringup seed 1
     - 7.143, 33.333
     - 64,012
     - 64,012
     - 0.295
     - 0.315
     - both
   * - registers seeds 1, 2, 2, 1
     - 7.143, 33.333 and 36.486
     - 152,007
     - 152,007
     - 0.678
     - 0.735
     - both
   * - resets seeds 1 then 2
     - 7.143, 33.333 then 36.486
     - 724,636
     - 923,064
     - 3.213
     - 3.352
     - both
   * - resets seeds 2 then 1
     - 7.143, 33.333 then 36.486
     - 724,684
     - 923,454
     - 3.266
     - 3.150
     - both
   * - arith seed 1
     - 7.143, 33.333
     - 154,710
     - 154,710
     - 0.755
     - 0.433
     - both
   * - arith seed 2
     - 7.143, 33.333
     - 154,715
     - 154,715
     - 0.578
     - 0.656
     - both
   * - marker seed 1
     - 7.143, 33.333
     - 117,270
     - 117,270
     - 0.560
     - 0.540
     - both
   * - marker seed 2
     - 7.143, 33.333
     - 118,287
     - 118,287
     - 0.546
     - 0.557
     - both
   * - overrun seed 1
     - 7.143, 33.333
     - 36,212
     - 36,212
     - 0.177
     - 0.175
     - both
   * - adcgap seed 1
     - 7.143, 33.333
     - 31,900
     - 31,900
     - 0.167
     - 0.151
     - both
   * - groups seed 1
     - 7.143, 33.333
     - 77,529
     - 77,529
     - 0.341
     - 0.294
     - both

Sign-off's bench check took 33.3 s with release 4.2's bench and 35.2 s with
release 4.3's, its figure rtl_simulation_s 10.743 and 10.695 s, against its
limit of 40 s for the twelve runs together. The Verilator times vary by
about 0.1 s from run to run, so the resets runs' growth is within that
noise there.

STATUS reads met by rst_dsp_n
-----------------------------

From the four-state simulator's resets runs (folder new5), by pass. Every such
read passed; none was masked, and no read came under the rows "no reset",
"undecided" or "cut by rst_cfg_n". Each sweep reaches all three rows.

.. list-table::
   :header-rows: 1

   * - pass (run, seed, clk_cfg)
     - met before it executed
     - executed with its acknowledge not yet seen
     - acknowledge already in the clk_cfg synchronizer
     - masked
   * - run 4, seed 1, 33.333 ns
     - 8 (after side)
     - 3 (after side)
     - 13 (before side)
     - 0
   * - run 4, seed 2, 36.486 ns
     - 7 (after side)
     - 3 (after side)
     - 15 (before side)
     - 0
   * - run 5, seed 2, 33.333 ns
     - 9 (after side)
     - 2 (after side)
     - 13 (before side)
     - 0
   * - run 5, seed 1, 36.486 ns
     - 8 (after side)
     - 3 (after side)
     - 15 (before side)
     - 0

The STATUS sweep alone gave 4, 3 and 14 reads in the three rows at 33.333 ns
(seed 1) and 4, 3 and 15 at 36.486 ns (seed 2); the rest are reads in
traffic (after a minimum reset, after the reset that cuts an update pass, in
test mode). A read in the row "executed with its acknowledge not yet seen"
always executed again after the reset and showed the after side. Before the
review fixes, one read per pass (the one after rst_dsp_n cut an update pass
527 cycles in) had update_busy and swap_pending masked (R43-5).

Mutants of the new check
------------------------

Each is a register bank in tests/cases, run by make ci through
tests/test_checks.py (resets test, seed 1, clk_cfg 33.333 ns). Twelve runs of
each bench in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - mutant
     - fault
     - release 4.2's bench
     - release 4.3's bench
   * - mutant_status_reset_stale
     - a STATUS read whose request was up during rst_dsp_n returns STATUS from
       before the reset
     - 12 of 12 runs pass
     - both resets runs fail (8 reads each: "met before it executed ... after
       it, bit 1 is 1, model has 0")
   * - mutant_status_holdoff_stale
     - a STATUS read first seen 7 or more cycles into the hold-off returns
       STATUS from before the reset
     - 11 of 12 pass; run 4 fails once, in its second pass, by chance
     - both resets runs fail (2 reads each)
   * - mutant_pending_reset_kept
     - set commit pending bits are kept through rst_dsp_n
     - 12 of 12 runs pass
     - both resets runs fail (14 and 13 reads)

The new bench passes all twelve runs on the RTL. No mutant of this check was
found that no pin can show; the edge rules that masking leaves to the RTL on
the before side (R43-7) are pin-visible in principle and not judged.

ECO change report
-----------------

The change report measured a route path only when it had exactly two points.
It now adds every step of a path, with ``*`` taken from the point before, an
extension value read and left out of the length, and vias, ``RECT`` patches
and ``VIRTUAL`` steps adding no length; a path that starts at ``*`` or holds a
point that cannot be read fails the report. The new case in tests/test_eco.py
routes a net through three- and four-point paths, 28.0 um by hand; the old
script gave 0.0 um, the fixed one 28.0 um.

The release layout has no path of more than two points among its 601,060
route elements (279,896 two-point wires, 280,203 vias and 40,961 patches), and
neither have the start and final layouts of trials e1 and e2. The change
reports of e2 and e1 were made again from their own start and final DEFs, by
the script with the make rule's arguments (not through make, so that no
layout stage could run). Both end in ECO REPORT PASS with no cell added,
moved, removed or resized and no kept clock net changed, and no length
changed (clknet_leaf_83_clk_dsp 188.2 to 193.4 um, spare_g07_low_3 37.4 to
37.8 um in both). The e2 report is the same byte for byte. In e1 one line
differs, not through this fix: its old report predates the kept clock count
that names the tree nets feeding the branches.

README
------

The README is 11,947 characters (release 4.2: 21,148). Its picture,
doc/images/outline.png, is 30,337 bytes at 1000 x 652 pixels, drawn by make
outline-map (scripts/outline_map.py) from the final DEF. Read as a new user
would, it gives the status, the targets against their figures with the run of
each, make ci and make signoff, the tools to install with the sign-off
command, and links to the release notes and the known limits.

Release run
-----------

To be recorded by the release run of release 4.3's commit.

What was not checked
--------------------

- No flow input changed, so the layout was not laid out again on the working
  tree; the clean-checkout make signoff of the release run rebuilds it.
- The before side of a STATUS read met by rst_dsp_n masks a bit that the
  execution edge changes and a set event lost at the clear (R43-7).
- overrun and swap_pending are high before no reset that a STATUS read meets
  (integration notes, Known limits).
- The review's probes (read logging, the reset-cycle monitor, both resets,
  the sticky bit at A1) ran on probe copies of the bench and are not part of
  it.
