r10: ECO 2 and release 2.1
==========================

Software could not tell from the register port that the corrector had driven
the drive accumulator into its 24-bit limit, where the waveform stops
following the target. Release 2.1 adds STATUS[10] drive_clipped (sticky,
write 1 to clear) and reads version 2 in ID[15:8] (specification, section ECO
2). It is the first metal-only ECO on release 2.0's spare cells: the change
is made on release 2.0's routed database, which make rebuilds byte for byte
(final DEF sha256 237d1dd2a0d40772...), from 11 spares and no other cell, and
it needs a new register.

.. image:: images/r10_release.png

What changed
------------

.. list-table::
   :header-rows: 1

   * - change
     - why
     - effect
   * - eco/rtl.patch: drive_clip_event from the corrector's saturation select
       in an update pass, the sticky drive_clipped beside STATUS[1:0], VERSION
       2
     - rtl/ stays release 2.0's, so make rebuilds its database
     - 30,343 synthesized cells for the proofs and gate-level runs (30,317)
   * - eco/tb.patch: the model's clip rule, STATUS[10] and the version, and a
       clip test at both rails inside the arith runs
     - tb/ is locked
     - passes on the patched RTL in the four-state simulator and in
       sign-off's bench (16 of 16); fails on release 2.0's RTL at the ID read
   * - scripts/eco_taps.py, the taps found by function in release 2.0's
       routed netlist
     - net names of a routed netlist are the tools' own
     - 9 taps, 14 candidate nets (build/drongo_awg_eco2/final/eco_taps.tsv)
   * - flow/eco2.tcl on release 2.0's final database
     - nothing is synthesized, placed or laid out again
     - 11 spares taken, 0 cells added, moved, resized or removed, fill
       included
   * - ungated_leaf in flow/eco_queries.tcl (review finding SP-04)
     - 217 of the 605 clk_dsp register leaves lie behind clock gates
     - the flag on clknet_leaf_84_clk_dsp, 7 sinks before, 8 after
   * - signoff/drongo_awg_eco2.toml beside the base configuration
     - the ECO is signed off on its own, with the same locked limits
     - frozen: ports, pins, pin order, outline, clock tree (but the flag) and
       base layers, and TopVia1 to TopMetal2; goals power at most 34.5 mW and
       no cell added

Spares
------

From build/drongo_awg_eco2/final/eco_spares.tsv, which the ECO stage writes
and the spare check reads:

.. list-table::
   :header-rows: 1

   * - group
     - taken
     - left of those kinds
   * - 12 (759, 615 um)
     - and2_0 (id_read), mux2_0 (read_data[10] D), mux2_1 (read_data[8] D),
       or4_1 (read_data[9] D)
     - no and2 or mux2, one or4
   * - 13 (759, 858 um)
     - and2_0 (clip_set), flop_1 (drive_clipped), mux2_0 (flag_next), mux2_1
       (flag_hold)
     - no and2 or mux2, one flop
   * - 16 (971, 615 um)
     - and2_0 (status_read), inv_0 (status_clear), nand2_1 (flag_keep)
     - no and2, one inv, one nand2

559 spares are left, and every group keeps its inverters, buffers, NOR2,
XOR2, clock gate and ties. The spare check passes on the ECO layout with the
list: 570 spares in 30 groups, the 11 taken counted apart by name, every
other spare on its hold net with its output open.

.. image:: images/r10_eco_cells.png

New wires
---------

From build/drongo_awg_eco2/final/eco_changes.txt (scripts/eco_report.py, the
release 2.0 DEF against the ECO's), routed lengths:

::

    cells added (fill aside)    0      removed 0   moved 0   resized 0
    fill cells removed 0, added 0
    nets added 11, rerouted 20, moved by the router alone 0
    layers changed    Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

    eco2_flag_keep          466.5 um   clear decode (group 16) to the flag's hold mux
    eco2_drive_clipped      255.4 um   flag to read_data[10]'s mux
    eco2_read_data_10       238.1 um   mux (group 12) to read_data[10] D
    eco2_status_read        233.6 um
    eco2_read_data_9        198.8 um
    eco2_read_data_8        193.3 um
    eco2_id_read             26.9 um
    eco2_clip_set            25.1 um
    eco2_flag_next           20.9 um
    eco2_flag_hold           13.4 um
    eco2_status_clear_true   13.0 um
    net2915 (exec_wdata[10])  557.4 -> 582.7 um
    _01697_ (id_address)      232.8 -> 452.0 um
    net8834 (clip)            215.6 -> 341.0 um
    _01704_ (status_address)  200.8 -> 261.9 um
    _01642_ (register_read)    17.1 -> 239.5 um
    _02582_, _02556_, _02525_ (old read_data D)  8.2, 12.5, 5.3 -> 230.1, 205.7, 189.1 um
    _27523_ (status_clear)     28.0 -> 194.9 um
    _27547_ (pass_write)       16.4 -> 163.3 um
    clknet_leaf_84_clk_dsp     74.7 -> 90.8 um
    net4866 (reset)            47.8 -> 60.8 um
    8 hold nets of groups 12, 13 and 16 (lifted pins)

The ECO's detailed route found no violation, the repair of the touched nets'
antennas with bridges at the 12% margin found nothing to cure, and the router
moved no net that the ECO did not touch.

Slack at the new paths
----------------------

scripts/eco_pin_slack.tcl on the ECO's DEF and extraction (make eco-slack),
functional mode, against release 2.0 at the same pins:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow (ns)
     - hold, fast (ns)
   * - flag D (spare_g13_flop_1)
     - 2.038
     - 0.378
   * - read_data[8] D
     - 1.378 (2.232)
     - 0.422 (0.273)
   * - read_data[9] D
     - 1.120 (1.702)
     - 0.474 (0.304)
   * - read_data[10] D
     - 1.180 (1.959)
     - 0.338 (0.329)

read_data[9] D is now the block's worst setup endpoint at the slow corner.
Its new path holds the or4 and about 400 um of wire to group 12 and back,
where the old D net was 13 um long.

The flag's leaf, clknet_leaf_84_clk_dsp, drove 7 register clock pins before
and 8 after. Their clock arrives 13 ps later at the slow corner (1.648 to
1.661 ns) and 6 ps later at the fast corner (0.674 to 0.679 ns), and the flag
sees the same edge (1.662 and 0.680 ns). The block's insertion and skew are
unchanged to the picosecond at the slow corner (1.732 and 0.467 ns, clock
check, 3,682 flops with the flag).

Setup and hold by mode and corner, the worst of each kind of check, from the
whole sign-off of each configuration on the working tree (release 2.0's from
signoff/drongo_awg.toml, release 2.1's from signoff/drongo_awg_eco2.toml, the
same sign-off command):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup slack, func, slow / typ / fast (ns)
     - +1.132 / +2.356 / +2.877
     - +1.120 / +2.356 / +2.877
   * - hold slack, func, slow / typ / fast (ns)
     - +0.259 / +0.146 / +0.067
     - +0.259 / +0.146 / +0.067
   * - setup slack, shift, slow / typ / fast (ns)
     - +2.795 / +4.933 / +6.170
     - +2.795 / +4.933 / +6.170
   * - hold slack, shift, slow / typ / fast (ns)
     - +0.259 / +0.146 / +0.067
     - +0.259 / +0.146 / +0.067
   * - worst setup path, func, slow
     - into u_capture.bank_read_data
     - exec_address[2] to read_data[9] D
   * - clk_dsp insertion and skew, slow (clock check)
     - 1.731 and 0.467 ns
     - 1.732 and 0.467 ns
   * - wire length (sign-off)
     - 1.974 m
     - 1.977 m

Only the slow corner's functional setup moved, by 12 ps, at read_data[9].

Stage balance (check-stages on the ECO layout): spread 0.526 ns, as in
release 2.0. The corrector's stage 4 worst path (stage4_sample[13]) is 6.244
ns, 1 ps longer; stage4_drive[0], which shares the clip tap's net, lost
0.135 ns of its setup slack to the tap's longer wire and stays far from the
worst.

Power
-----

Sign-off's power check on the workload at the typical corner gives 34.380 mW,
against release 2.0's 34.374 mW and the ECO's goal of at most 34.5 mW. By
part (scripts/power_breakdown.py on the per-instance tables), in mW:

.. list-table::
   :header-rows: 1

   * - part
     - release 2.0
     - release 2.1
   * - flops
     - 12.55 (3,826, the 60 spare flops among them)
     - 12.56
   * - clock tree
     - 4.63 (771 buffers)
     - 4.63
   * - clock gates
     - 0.02 (39)
     - 0.02
   * - SRAMs (6)
     - 14.12
     - 14.12
   * - combinational and other
     - 3.05
     - 3.05
   * - total
     - 34.374
     - 34.380

The flag takes 5.09 uW, all internal clock power, and its leaf buffer 0.91 uW
more for the extra load and wire, which is the 6 uW that the plan expected
(about 4 uW and the wire). The read muxes and the or4 take 22 nW between them.
The workload never clips, so clip_set and the flag stay 0 in it.

Frozen figures and masks
------------------------

Sign-off's frozen check of the ECO layout against release 2.0's final DEF::

    PASS  frozen       11 of 11 items passed
        ports, pins, pin_order, outline, base_layers: 0 changes
        clock_tree: 0 changes (frozen.except allows 1: spare_g13_flop_1 joins clknet_leaf_84_clk_dsp)
        layer/TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 31
    PASS  goals        7 of 7 items passed (power_mw 34.38, at most 34.5; cells_added 0, at most 0)

nets_rerouted counts the 20 touched nets and the 11 new ones.

The ECO changes Metal1 to Metal5 and Via1 to Via4: nine masks. Every new or
rerouted net reaches a cell pin on Metal1, and the long nets use the upper
routing layers. TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 2.0's,
which the [frozen] table holds, and so are the base layers.

Scan
----

The flag is in no chain: its SCE and SCD stay on group 13's hold net. Its
leaf clocks it in shift too, so it loads its functional next state at every
shift edge and its value after a load is unknown (design review, EC2-02).
The scan notes of the specification and the integration notes list it. The
scan shift check of the ECO layout passes on release 2.0's chains.

What was tried
--------------

- The first version of the read terms gated id_read and status_read with
  exec_write low alone, from a NOR2 of the address decode's inverted form.
  Its development layout failed sign-off's equiv check at read_data[8], [9]
  and [10] (3 of 3,767 registers' next states differ): with memory_step 2 and
  the address at 0x000 or 0x003, a state the design cannot reach, the new
  term replaced the memory word. Gating with the register_read tap (execute,
  a read, no memory address) passes the proof and took one inverter less
  (design review, EC2-01).
- Routing the ECO's nets on Metal2 and Metal3 alone (set_routing_layers after
  the start of the incremental route) still changed Metal4 and Metal5: the
  tap and hold nets that gained or lost a pin lost their old wires there. With
  their wires kept, the router rerouted the id_address tap net all the same.
  No mask was saved, so the ECO routes on the flow's layers.
- The [frozen] table first listed the changed layers under layers; sign-off
  holds the listed layers unchanged, so it now lists the four that the ECO
  must not touch.
- The ECO configuration's first whole run on the working tree failed only its
  record check, since runs/signoff.csv had no row for it; the run with
  --record wrote its 17 figures, and every later run compared them (19 of
  19).

Release run
-----------

Release 2.1 is commit 03fdb65. A fresh clone of it, with an empty build
folder and an empty HOME, ran `make signoff` in 26.6 minutes (8 threads a
stage, make ci of the same commit running beside it for its first six
minutes): the tool check, synthesis and layout of release 2.0, the ECO and its
own synthesis, both sets of hand-off views, both whole sign-offs side by side,
the final checks of both layouts, the stage balance and reset state of both,
and the readings of both sets of views. The final DEFs are byte-identical to
the working tree's (release 2.0 sha256 237d1dd2a0d40772..., release 2.1
e5f368a48d37712d...), so the figures above stand::

    PASS tools: 18 commands, and the Python modules in python3, /opt/eda/bin/python3 and KLayout
    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS drongo_awg_eco2: 32 passed; not applicable: levels, faults
                                   (frozen 11 of 11, goals 7 of 7, record 19 of 19 each)
    release 2.0 and 2.1, each:
    clock insertion and skew: PASS
    TopMetal2 spacing: PASS
    scan shift: PASS
    clone list: PASS
    PASS strict antenna target: worst metal ratio 174.7, target at most 180
    compare points proven: 1417 of 1417
    spare check: PASS (release 2.1 with its 11 taken spares)
    PASS stage balance: spread 0.526 ns (limit 1.667 ns)
    RESET STATE PASS (RTL and final netlist)
    PASS views 15 of 15, lef, lef_pins, sdc (30 items), liberty, gds

`signoff run --release` of both configurations on the same tree, each into a
folder of its own, side by side after make signoff had ended::

    SIGNOFF PASS drongo_awg: 31 passed; not applicable: frozen, levels, faults        (7.9 min)
    SIGNOFF PASS drongo_awg_eco2: 32 passed; not applicable: levels, faults           (8.5 min)

Their bars allow nothing open. make ci on a fresh clone of the same commit
passed in 6.4 minutes (383 s). runs/signoff.csv holds release 2.1's figures,
written with --record on the working tree, whose layout is the same.

Hand-off views
--------------

Written by `make handoff` into build/drongo_awg_eco2/handoff/ of the clean tree
and read by `make eco-read-views`, against the figures of the ECO's sign-off
run.

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - sha256
     - against the working tree; against release 2.0
   * - drongo_awg.gds
     - 46,572,734
     - 18ad897c07ab8af71ec8fb362195a3bab2fb4aabd184d0c634a3a7d4ff99aba2
     - same layout (KLayout's compare), other dates; new wires
   * - drongo_awg.lef
     - 86,842
     - 630966a3b297fb2335cb0b200c6b5e1d819dbf971ab5428549ed6b50d27a2328
     - same bytes; same bytes as release 2.0
   * - drongo_awg.v
     - 4,653,251
     - 92f7f23b8f02b92d338144678c6d89ffecfd0c311942ae08a40fceb542d92352
     - same bytes; the spares wired in
   * - drongo_awg_func_slow.sdc
     - 92,550
     - 905eea2d3f514680cc0501ee63bab23fd5f3844a572938b9ca60ba8fb0e7eb2b
     - same bytes; changed
   * - drongo_awg_func_typ.sdc
     - 92,636
     - b6ab1ff1909d0a45ab0de716a2b4dfc3012e67af128eccbaba2fbd943bf60d03
     - same bytes; changed
   * - drongo_awg_func_fast.sdc
     - 91,578
     - 692e0720c73299b862e7f68df15ee4dfe7cd785d19a31890c754d950c4b3cdde
     - same bytes; changed
   * - drongo_awg_shift_slow.sdc
     - 97,550
     - fc89936121987ee8b2cfb4dafae2628f5da63c48d7d07bc1bcc230e5c5d727c9
     - same bytes; changed
   * - drongo_awg_shift_typ.sdc
     - 97,636
     - f2b283f219e183bc77e9a7e6ab22b5af96a48d47f8e055d9bef6e793e1061b06
     - same bytes; changed
   * - drongo_awg_shift_fast.sdc
     - 96,578
     - 358ee1365e54083679221b27419525eb12269abbd0d5754fbaf3e0869ecf16a8
     - same bytes; changed
   * - drongo_awg_slow.lib
     - 547,267
     - 91d58f262f54a939e9604f862aec70799342426c55c9d8ada3a437b639acaab2
     - same bytes; changed
   * - drongo_awg_typ.lib
     - 548,467
     - 22e02a298ac9093bf87a743c458084cc72325e9f6482bac6769f21ea027d2410
     - same bytes; changed
   * - drongo_awg_fast.lib
     - 546,928
     - a9e73b2b6c21622fb67dcbe28529be62e13b936548b7fc9b2dd1371839a0a94a
     - same bytes; changed
   * - drongo_awg_slow.spef
     - 37,854,921
     - c97a2bd1dde86c245c2ae0d288e66a3ff1a5c4f7b3a09a16a3619cf60be6f2be
     - other \*DATE line only; changed
   * - drongo_awg_typ.spef
     - 37,854,920
     - e4ea5523eb1ea50902c3a9f9d99ca6e678ad628bdcd2e72db774e32a9fc28081
     - other \*DATE line only; changed
   * - drongo_awg_fast.spef
     - 37,854,921
     - 42f771d303a5bba991ed94cab1162e0cdf35f64843d3550fb233c90c65104d77
     - other \*DATE line only; changed

The LEF is byte for byte release 2.0's, so its pins and outline equal release
1.0's (check-lef-pins on the ECO's views passes). The constraints change
because each corner's port budgets refer to the register at the mean clock
arrival, which the flag's load moved by picoseconds. What was read of each
view is as in runs/r09_release.rst, section Hand-off views.

What sign-off did not check
---------------------------

The notes of the ECO configuration's whole sign-off run, check by check, are
those of release 2.0 (runs/r09_release.rst) with these differences:

- frozen: the clock tree's one allowed change is the flag's clock pin.
- rtl: 392 of 12,638 compare points rest on 20,000 random cycles, the same
  u_corrector.stage3_delta logic as in release 2.0. The project's own proof of
  the ECO netlist against the patched RTL proves all 1,417 of its compare
  points.
- size: 30,343 of the 64,000 cells, counted on the patched RTL's synthesis.
- constrained: 59 spare flops have no clock now; the check passed with no
  entry.

The flag's function on the ECO netlist is judged by sign-off's gatesim, whose
runs of the patched bench include the arith runs that clip at both rails (24
of 24 items). Not judged by sign-off and not by the project either: the flag
in scan capture and an ATPG of the block, and a clear that meets a set in the
same cycle seen from the pins, which the bench cannot time (a hand mutant in
which the clear wins survived it; the same holds for STATUS[1:0]). A mutant
that lets publish passes set the flag survives the bench too, since a publish
feeds zero errors and cannot clip; the review's proof covers that term.

Recorded figures of the ECO configuration
-----------------------------------------

These are the rows that `signoff run signoff/drongo_awg_eco2.toml --record`
wrote for release 2.1. They left runs/signoff.csv in release 3.1, whose main
branch no longer holds that configuration::

    name,figure,value
    drongo_awg_eco2,bench_dac_gap_cycles,0
    drongo_awg_eco2,bench_marker_to_dac_cycles,7
    drongo_awg_eco2,bench_update_cycles,532
    drongo_awg_eco2,cell_area_um2,566964
    drongo_awg_eco2,core_area_um2,2.22017e+06
    drongo_awg_eco2,die_area_um2,2.35567e+06
    drongo_awg_eco2,excepted_endpoints,7405
    drongo_awg_eco2,exceptions,18
    drongo_awg_eco2,hold_slack_ns,0.067027
    drongo_awg_eco2,marker_to_dac_spread_cycles,0
    drongo_awg_eco2,max_delays_ns,8.333
    drongo_awg_eco2,period_ns,8.333
    drongo_awg_eco2,power_mw,34.3804
    drongo_awg_eco2,setup_slack_ns,1.11956
    drongo_awg_eco2,synth_cells,31159
    drongo_awg_eco2,timed_endpoints,22388
    drongo_awg_eco2,wire_length_um,1.97724e+06
