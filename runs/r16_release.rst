r16: release 4.0, the compact outline
======================================

Release 4.0 is release 3.1's design in a die of 1735.775 x 1084.860 um
(1,883,073 um2), 20% below the ceiling of 2,356,000 um2 and 0.1% under the
goal of 1,885,000 um2 (specification, section Compact outline). The RTL,
bench, clocks, constraints, port budgets and pin order are 3.1's. Run r15
holds the trial layouts, and the design review (section Compact outline,
release 4.0) the findings RC-01 to RC-07 on the plan. This record holds the
release layout's figures against release 3.1, the release run, the hand-off
views and what sign-off did not check.

.. image:: images/r16_release.png

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - effect
   * - 275 rows, die 1735.775 x 1084.860 um, planned at 66.4% at the
       floorplan (flow/settings.tcl)
     - release 3.1's core was 55% filled, its east band sparse
     - die 20.1% smaller, cells over the free rows 57.0% at the end (39.3%)
   * - capture banks alone in the south row, target memory in a west column
       over the clock corner (flow/macros.tcl)
     - the south row of 3.1 needs 1,688 um, the core is 1,695 um wide with a
       200 um clock corner
     - six macros at their users, every pin face toward the band
   * - pins of 3.1 placed in order, the west and north groups moved along
       their edges (flow/pins.tcl)
     - same names, edges and order for the chip
     - west -232.26 um, north -209.28 um, south and east unchanged along the
       edge
   * - SRAM clock leads and read register lags in flow/sram_clocks.tcl, set
       at the tree and again on global routes; a leaf for each SRAM clock
       pin; port B of a 2P macro on a short range
     - leads drifted 0.03 to 0.10 ns from the tree's estimate once routed
       (run r15), and two pins on one leaf undid each other (RC-01)
     - leads within about 0.02 ns of the global route's once routed
   * - read registers moved back behind their SRAM pins after global
       placement, and held within 70 um by the floorplan check
     - seven target memory registers were placed in the clock corner (RC-03)
     - worst 32.6 um over all macros

Figures
-------

Release 3.1 from run r13_release (its layout, which r14_release rebuilt byte
for byte). Release 4.0 from the whole sign-off of the working tree, whose
layout the release run rebuilt byte for byte, and from the project's checks
of that layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - release 4.0
   * - die; core
     - 1941.41 x 1213.38 um, 2,355,668 um2; 1900.80 x 1168.02 um
     - 1735.775 x 1084.860 um, 1,883,073 um2; 1695.36 x 1039.50 um
   * - utilization at the floorplan; cells over the free rows at the start
       of placement; at the end, without fill
     - 53.0%; 36%; 39.3%
     - 66.4%; 51.5%; 57.0%
   * - standard-cell area without fill: function, clock, scan enable, port,
       hold, repair, diodes, ties, spares (um2)
     - 573,316: 489,534, 13,009, 3,311, 1,167, 13,075, 32,920, 588, 8,716,
       10,995
     - 568,455: 489,500, 11,821, 3,108, 1,181, 13,047, 32,064, 588, 8,716,
       8,430
   * - first global route: demand over adjusted tracks; wire; edges over
       the adjusted capacity; tightest gcell
     - 264,231 of 1,275,944 (20.7%); 2.581 m; 1; 76%
     - 237,860 of 952,103 (25.0%); 2.375 m; 2; 88%
   * - wire length (sign-off)
     - 1.941 m
     - 1.750 m
   * - setup slack, func, slow / typ / fast (ns)
     - +0.056 / +1.267 / +1.738
     - +0.021 / +1.365 / +1.792
   * - hold slack, func and shift, slow / typ / fast (ns)
     - +0.314 / +0.178 / +0.041
     - +0.349 / +0.182 / +0.053 (sign-off's hold figure +0.059)
   * - setup slack, shift, slow / typ / fast (ns)
     - +1.922 / +3.941 / +5.093
     - +2.643 / +4.416 / +5.434
   * - DAC output setup against the pin, slow; hold, fast (ns)
     - +0.436; +0.790
     - +0.608; +0.747
   * - ADC input setup against the pin, slow; hold, fast (ns)
     - +1.377; +0.353
     - +1.361; +0.365
   * - clk_dsp insertion, register mean and largest, slow (ns)
     - 1.586 / 1.727
     - 1.402 / 1.569
   * - clk_dsp skew over all sinks, slow / typ / fast (ns)
     - 0.564 / 0.366 / 0.259
     - 0.588 / 0.384 / 0.267
   * - stage spread, routed (check-stages)
     - 1.184 ns of 1.429
     - 1.14 ns of 1.429
   * - strict antenna, worst metal ratio; diodes
     - 174.2; 108
     - 172.1; 108
   * - spares; share of sign-off's function cells; worst point from a group
     - 570 in 30 groups (1.80%); 233.1 um
     - 437 in 23 groups (1.42%); 224.3 um
   * - static IR drop, worse rail
     - 0.84 mV (0.07%)
     - 0.66 mV (0.055%)
   * - power on the workload, typical, 140 MHz
     - 39.83 mW
     - 39.52 mW
   * - hold-off delay d, slow (make holdoff-delay)
     - 4.58 ns
     - 4.30 ns

Each SRAM's lead and its worst read at the slow corner. The lead is the
clock check's (no derate); the slack is the timer's, with the derates (make
timing-classes on the working tree's layout).

.. list-table::
   :header-rows: 1

   * - SRAM
     - kind
     - 3.1: lead; read slack (ns)
     - 4.0: read lead, write lead; read slack (ns)
   * - u_capture.u_capture_bank0
     - 2P 512x32
     - 0.399; +0.086
     - 0.345, 0.348; +0.021
   * - u_capture.u_capture_bank1
     - 2P 512x32
     - 0.388; +0.089
     - 0.421, 0.361; +0.050
   * - u_corrector.u_drive_memory
     - 2P 512x32
     - 0.378; +0.056
     - 0.333, 0.316; +0.048
   * - u_corrector.u_target_memory
     - 1P 512x16
     - 0.364; +0.373
     - 0.329; +0.321
   * - u_playback.u_playback_table0
     - 1P 512x32
     - 0.358; +0.179
     - 0.354; +0.118
   * - u_playback.u_playback_table1
     - 1P 512x32
     - 0.423; +0.131
     - 0.378; +0.234

Power by part from sign-off's per-instance figures (scripts/power_breakdown.py),
in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 3.1
     - release 4.0
   * - flops
     - 14.65 (3,831)
     - 14.58 (3,817)
   * - clock tree
     - 5.63 (612 buffers)
     - 5.18 (699 buffers)
   * - clock gates
     - 0.02
     - 0.02
   * - SRAMs (6)
     - 15.58
     - 15.58
   * - combinational and other
     - 3.94
     - 4.16
   * - total
     - 39.83
     - 39.52

The clock tree draws 0.45 mW less on shorter wires, though it has more
buffers (a leaf for each SRAM clock pin and the read register lags). The
combinational part draws 0.22 mW more.

Figures worse than release 3.1's, and why:

- Setup slack, +0.021 ns: the leads of the 2P reads came out lower (0.33 to
  0.42 ns against 0.38 to 0.40) where the tree of the new outline had fewer
  early nets near the capture banks (run r15, t15), and nothing holds lead
  plus lag at a floor (design review, RC-02).
- Skew, 0.588 ns: bank 1's read lead of 0.421 ns and the latest register at
  0.167 ns after the mean. It stays under 0.6 ns.
- Hold at the fast corner on the flow's timing, +0.053 ns, and the DAC hold,
  +0.747 ns, both above the margins.
- Utilization and the tightest gcell (88%): the same cells in 20% less area.

What sign-off did not check
---------------------------

The notes of the whole sign-off run, check by check, are those of release 3.0
(runs/r13_release.rst), with these figures of release 4.0: size counts
30,703 of the 64,000 cells planned; rtl leaves 392 of 12,656 compare points
(u_corrector.stage3_delta) on 20,000 random cycles, which the project's own
proof covers (1,417 of 1,417 points); drc ran 862 KLayout rules, the macros
as black boxes, density not checked; ir is static with the 105 and 110 feed
points of signoff/drongo_awg.power.toml.

Not judged by sign-off: the SRAM leads against their ranges per kind (the
project's clock check holds every lead within 0.30 to 0.53 ns and the skew to
0.6 ns; the drive memory's read lead of 0.333 ns is under the global route
range of 0.34 ns), the read registers' distance to their pins (make
check-floorplan), the stage balance, the hold-off delay d against the
interface note's 5.6 ns, and the MTBF and ATPG, as before.

Release run
-----------

Release 4.0 is commit 679c359. A fresh clone of it, with an empty build folder
and an empty HOME, ran `make signoff` in 28.6 minutes (8 threads a stage, make
ci of the same commit running beside it for its first seven minutes): the tool
check, synthesis, layout, hand-off views, the whole sign-off beside the final
checks, the stage balance and reset state, the clock picture, the timing
classes, the hold-off delay and the readings of the views. The final DEF is
the working tree's byte for byte (sha256 d337674c2ac466e0...), so the figures
above stand::

    PASS tools: 18 commands, and the Python modules in python3, /opt/eda/bin/python3 and KLayout
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
                             (bench 16 of 16, gatesim 24 of 24, goals 7 of 7,
                             record 19 of 19, drc 3 of 3 in 1,192 s)
    figures: die_area_um2=1.8831e+06 setup_slack_ns=0.021042 hold_slack_ns=0.058946 power_mw=39.516
    PASS strict antenna target: worst metal ratio 172.1, target at most 180
    verdict: EQUIVALENT (exit 0, proven), 1417 compare points
    PASS stage balance: spread 1.14 ns (limit 1.429 ns)
    RESET STATE PASS (RTL and final netlist)
    FIGURE holdoff_d_ns 4.296
    PASS views 15 of 15, lef, lef_pins, sdc (30 items), liberty, gds

The clock, scan shift, clone, spare and TopMetal2 checks passed as well. The
goals are the two of signoff/drongo_awg.toml (die area at most 1,885,000 um2,
power at most 40.5 mW) and the five locked ones.

Before it, clean clones of 4d388f1 (the t11 layout) and 1e967c4 (this layout)
passed every check but record, because runs/signoff.csv still held release
3.1's figures; the figures were then written with --record on the working
tree (210ba2a). A clean clone of 6ac5e8d passed make signoff's sign-off and
final checks, and failed the reading of the LEF against the integration notes'
pin table, whose spans the commit had given a form the reader does not parse;
679c359 restored the form and made the moved-pin case of tests/test_views.py
follow the view's coordinates.

`signoff run --release` on the same tree, into a folder of its own, after make
signoff had ended::

    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults        (9.2 min)

Its bars allow nothing open. make ci on a fresh clone of 679c359 passed in
6.5 minutes (388 s), and on 6ac5e8d in 6.6 minutes.

The LEF pin comparison with release 3.1 (make read-views, build/drongo_awg/
views_read/lef_pins.txt)::

    edge   reference                    view                         moved
    west   79 from 726.600 to 912.240   79 from 494.340 to 679.980      79
    north  33 from 918.720 to 1047.360  33 from 709.440 to 838.080      33
    east   32 from 294.000 to 729.960   32 from 294.000 to 729.960      32
    south  22 from 56.640 to 192.000    22 from 56.640 to 192.000        0
    PASS pins           168 in the reference: 0 missing, 0 extra, 0 changed
    PASS pin edges      166 signal pins: 0 on another edge, 0 undecided in the reference, 0 in the view
    PASS pin order      166 signal pins on their edge: 0 places differ, 0 ties
    PASS pin shapes     166 signal pins: 0 with another layer or size, 144 moved

Hand-off views
--------------

Written by `make handoff` into build/drongo_awg/handoff/ of the clean tree and
read by `make read-views`, against the figures of its sign-off run.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256
   * - drongo_awg.gds
     - 44,611,362
     - 79c96d9d037e3c28a56025d9b6021144a56d55959e628cc47e676aab05568b1a
   * - drongo_awg.lef
     - 86,778
     - af65660d2ab070e2bac991767f0c12e4e5ec385c24639338425c1029166ac260
   * - drongo_awg.v
     - 4,651,612
     - 9b9d112f1a35b9f4e360974b7e0a2dae51e568e188b69e316428ebae9aa7f8c4
   * - drongo_awg_slow.lib
     - 550,445
     - 87c98b411d2e4b2ec7a2a94b447e874150adbdcfa8a3f0e4c6fc0aabc22e0f9b
   * - drongo_awg_typ.lib
     - 552,070
     - 8126077d3783f1fae28467fc3dcd121c676bdd518be1238761b1d42e9ce7d678
   * - drongo_awg_fast.lib
     - 547,441
     - 5c688864af7d01b0bd32d2f9a8ad0db616305a3f233cfbcd5e4e260d7be4bc64
   * - drongo_awg_slow.spef
     - 37,224,480
     - 1780e9d6df73879ce3aea30c5a16285939ae0801cbd6212bccc86d54fab7f095
   * - drongo_awg_typ.spef
     - 37,224,479
     - 9e222466d16c8b0ebce1a78678afec7c4f760989997397d0a0f83c81bec4c76e
   * - drongo_awg_fast.spef
     - 37,224,480
     - e920fffe076b9045e18a90ca2be5dc098eff2a413287e09c60dce8a6ad2b1934
   * - drongo_awg_func_slow.sdc
     - 93,652
     - 3dedb09d3526e4bbca3ecd26415c4f4131ca472f5e0bc0ba5d82e3d59fb8adfa
   * - drongo_awg_func_typ.sdc
     - 91,858
     - 07ca5054c41c111651b130d2915b655fbd66489bb0a274ddb0459c79da7a7486
   * - drongo_awg_func_fast.sdc
     - 90,262
     - 24f44a9f72897dbfe5488da74f31032972e0d724e67da7101bb0341d81aeb0c8
   * - drongo_awg_shift_slow.sdc
     - 98,652
     - c94f07ce8a32a09e26eb8f6d21ae94a5b3cb3d79aa3729411fa1443ad7dc5227
   * - drongo_awg_shift_typ.sdc
     - 96,858
     - df98bd7e2b77a7723047d1f13249f332b55721d350319543d2a47a5ee519bb36
   * - drongo_awg_shift_fast.sdc
     - 95,262
     - 938024f0ab82381a9c6fcd4125c562b116bd9719a88732ac05290e1a8974b45b

The GDS and SPEF files carry the time they were written (the SPEF's ``*DATE``
line, the GDS's BGNLIB and BGNSTR dates), so a rebuild gives them other
checksums.
