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

Release 4.3 is commit 4d813a3. A fresh clone of it, with an empty build folder
and an empty HOME, ran `make signoff` in 35.4 minutes (8 threads a stage, make
ci of the same commit running beside it for its first 8.0 minutes): the tool
check, synthesis, layout with the clock tune and the outline picture, hand-off
views, the whole sign-off beside the final checks, the stage balance and
reset state, the clock picture, the timing classes, the hold-off delay and the
readings of the views. The final DEF is release 4.2's byte for byte (sha256
ca2da3ceb46c683a...), and the outline picture that it drew is the committed
doc/images/outline.png byte for byte::

    PASS tools: 18 commands, and the Python modules in python3, /opt/eda/bin/python3 and KLayout
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
    figures: die_area_um2=1.8831e+06 setup_slack_ns=0.11627 hold_slack_ns=0.046498 power_mw=39.427
    clock insertion and skew: PASS (slow skew 0.550 ns against the routed target of 0.57 ns; limit 0.6 ns)
    PASS strict antenna target: worst metal ratio 172.6, target at most 180
    verdict: EQUIVALENT (exit 0, proven)
    compare points: 1417 in the reference (1417 counted by the run)
    PASS stage balance: spread 0.988 ns (limit 1.429 ns)
    RESET STATE PASS (RTL and final netlist)
    FIGURE holdoff_d_ns 4.271
    PASS views 15 of 15, lef_pins 7 items, liberty 9 items, gds 6 items

The goals (8 of 8) and the record (19 of 19) passed, so every recorded figure
is release 4.2's. The scan shift, clone, spare and TopMetal2 checks passed as
well. Sign-off's checks, by the time at which each ended within the run (they
run side by side):

.. list-table::
   :header-rows: 1

   * - check
     - ended after (s)
   * - bench (16 of 16)
     - 63
   * - crossings (7 of 7)
     - 92
   * - coverage (3 of 3)
     - 143
   * - clocks, constrained, sdc, exceptions
     - 198
   * - mutants (2 of 2)
     - 296
   * - routing (6 of 6)
     - 328
   * - equiv (6 of 6)
     - 345
   * - gatesim (24 of 24)
     - 395
   * - power (4 of 4)
     - 396
   * - ir (2 of 2)
     - 510
   * - lvs (12 of 12)
     - 557
   * - rtl (7 of 7)
     - 589
   * - drc (3 of 3)
     - 1,394

`signoff run --release` on the same tree, into a folder of its own, after make
signoff had ended::

    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults        (9.4 min)

Its bars allow nothing open.

make ci on a fresh clone of 4d813a3 passed in 8.0 minutes (482 s), beside the
make signoff run; on a fresh clone of b2db368, before the review fixes, it
passed in 7.4 minutes alone.

Hand-off views
--------------

Written by `make handoff` into build/drongo_awg/handoff/ of the clean tree and
read by `make read-views`. The LEF, the netlist, the three Liberty views and
the six SDC views have release 4.2's checksums (run r20_release). The three
SPEF files equal release 4.2's views in the working tree (run r20) in every
line but their ``*DATE`` line, and the GDS equals them once the dates of its
library and 531 structure records are set to zero (sha256 1f59c8b78548c1cd...
for both).

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256
   * - drongo_awg.gds
     - 44,596,664
     - 95a20121685e042bfb71f647461c7ff8b311d6fc2ecbbebf43ed11a25b0ab46a
   * - drongo_awg.lef
     - 86,019
     - 694fb89f225a53635eb7d0e4d80a32fed38cddbbf9858badab5b66d2a6e96e93
   * - drongo_awg.v
     - 4,643,972
     - 7c65e889dd26b6355eb4e522c239f861f5b07b8fbc4d00588af8f7c276d32f8c
   * - drongo_awg_slow.lib
     - 554,655
     - 32bb769d82ca14c870b2f99081745cced48c31e6d17361ecb7044423dccfb087
   * - drongo_awg_typ.lib
     - 554,193
     - ce3478c72f7875193d278c361738fd01ac2f790d6d2fd9ec62269bf61e79fbbf
   * - drongo_awg_fast.lib
     - 545,660
     - e340f39321798c60a2f1d961519395697fc234d8d371df079ca5c2aceea12792
   * - drongo_awg_slow.spef
     - 37,145,156
     - f5a507f34cc676062a06d27337b9ddd84fc541524491bd16a576addf8af1bd88
   * - drongo_awg_typ.spef
     - 37,145,155
     - e0ec503874951526f2cd4179997d40898294786fcb6e23de9e9bb5f3ee8ee588
   * - drongo_awg_fast.spef
     - 37,145,156
     - 6a5b5f8305a1bc9bcc3b851553a3ee420418ccad1b4a140e69664a7893f1bd54
   * - drongo_awg_func_slow.sdc
     - 92,524
     - e3a5c90737dc476e02a8a0dc5505a891639a6cecba3f52d486145c933d01b053
   * - drongo_awg_func_typ.sdc
     - 92,046
     - 254557556ab8e690d25b491aa4c27a574721191d2667bcf7f041a0f382a5c514
   * - drongo_awg_func_fast.sdc
     - 92,404
     - ff9a202d8b5b18c93353d435ec3728c884237176fe8615ebecda32b43c73562e
   * - drongo_awg_shift_slow.sdc
     - 97,524
     - a86ceaaa2ac00978bce5def1e98ea79d9bee271951e41d65545aaefcf5816ff8
   * - drongo_awg_shift_typ.sdc
     - 97,046
     - cedd88787b8ba78f9e39549942f5b9782c64962c90cacfb6920033c8ff660b54
   * - drongo_awg_shift_fast.sdc
     - 97,404
     - aca3da7da6211f8ef82f8a2e9d8fa4867a04cba19fbfa1947f59e13c1e23e96f

What was not checked
--------------------

- No flow input changed, so the layout was not laid out again on the working
  tree; the clean-checkout make signoff of the release run rebuilt it.
- Release 4.2 was not rebuilt from its own commit in this run; its
  clean-checkout sign-off is the one in run r20.
- The before side of a STATUS read met by rst_dsp_n masks a bit that the
  execution edge changes and a set event lost at the clear (R43-7).
- overrun and swap_pending are high before no reset that a STATUS read meets
  (integration notes, Known limits).
- The review's probes (read logging, the reset-cycle monitor, both resets,
  the sticky bit at A1) ran on probe copies of the bench and are not part of
  it.
