r15: trial layouts of the compact outline
=========================================

These trials laid out release 3.1's design (same RTL, SDC and synthesis) in
the compact outline of the specification, section Compact outline: 275 rows,
a die of 1735.775 x 1084.860 um (1,883,073 um2), the capture banks alone in the
south row and the target memory in a west column over the clock corner. Each
trial ran in a build folder of its own (build/t1 to build/t16) from synthesis
to the final timing on extracted parasitics, with 8 threads, and was judged
first at placement and global route, then on the routed layout. Only the pin
plan and the clock steps changed between trials. The floorplan, placement,
repair margins and routing settings were those of release 3.1 throughout.

Placement and global route
--------------------------

The first trial's placed picture shows the logic spread over the whole band,
with a few small gaps and none of the empty area that release 3.1 had in the
east half of its band.

.. image:: images/r15_t1_placed.png

Trials t2 to t16 kept this floorplan and placement, up to the read register
move of t13, and differed in the clock steps. The final layout of the kept
trial, t14, is the picture of run r16.

Placement started at 51.5% of the free rows (target density 0.62), against
36% in release 3.1. The first global route of t1 ended with no overflow:
240,561 of 952,103 adjusted tracks (25.3%; Metal2 36.4%, Metal3 33.1%,
Metal4 24.7%, Metal5 19.1%) and 2,402,110 um of wire, 7% less than release
3.1's 2,581,062 um. Its tightest gcell, at (389, 518) um, was at 90% of what the detailed router
can fill. Setup at the slow corner was
-0.084 ns on global routes (1.2% of the period), all of it on SRAM reads, and
the router finished with no violation.

From t2 on the pins came from release 3.1's plan, moved along their edges
(flow/pins.tcl). That pulls the cfg_* wires together at the west edge, and the
first global route then left 2 to 4 single gcell edges over the adjusted
capacity by one track each (Metal2 and Metal4, scattered at (196, 650),
(400, 493), (550, 600) and (1220, 723) um), all with free tracks, which the
detailed router routed without a violation.

Clock trials
------------

The trials differ in the SRAM clock steps only. Setup and hold are the flow's
final timing on extracted parasitics (slow, func; fast, func), skew is over
all clk_dsp sinks at the slow corner, and the leads are the routed range over
the nine SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup on GR / routed (ns)
     - skew (ns)
     - leads (ns)
     - what it showed
   * - t1
     - release 3.1's clock step
     - -0.084 / -0.075
     - 0.644
     - 0.343 to 0.470
     - the drive memory's pin found no net in range among the ten nearest,
       and its read registers, clocked by a leaf of their own, could only be
       resized, which lagged them by 0.01 ns; bank 0's lead grew from 0.390
       at the tree to 0.470 once routed
   * - t2
     - pins from the plan; every candidate net tried; a lag buffer also under
       a leaf that clocks the readers alone; leaves resized again on global
       routes
     - -0.121 / -0.106
     - 0.572
     - 0.348 to 0.421
     - resizing alone on global routes could not pull bank 1 into range, and
       a single reader of bank 1 lagged 0 ns at the tree but 0.09 ns early
       once routed
   * - t3
     - the lead and lag steps run again on global routes
       (flow/sram_clocks.tcl)
     - -0.009 / +0.005
     - 0.556
     - 0.316 to 0.401
     - bank 1's lead stayed at 0.33 ns in every pass
   * - t4, t5
     - a moved leaf also tried a quarter and half of the way to the pin;
       in t5 only resizing on global routes
     - -0.032 / -0.022, -0.038 / -0.018
     - 0.560, 0.583
     - 0.326 to 0.426
     - bank 1 was placed in range in each pass and found back out of range
       at the next, because table 0 and bank 1 hung on one leaf and each
       undid the other's move
   * - t6
     - a leaf of its own for each macro, also where another macro shares it
     - +0.032 / +0.038
     - 0.634
     - 0.348 to 0.483
     - every lead in range at the tree, but leaves that drive a long wire
       came out up to 0.08 ns longer on global routes, past the skew limit
   * - t7, t8
     - a buffer at the pins of a lead that the smallest leaf leaves too long;
       in t8 lead ranges for the global routes
     - +0.032 / +0.040
     - 0.605, 0.542
     - 0.235 to 0.455, 0.230 to 0.387
     - the buffer overshot below the project's routed range of 0.30 ns
   * - t9
     - the buffer only where it lands in range; lag capped so that the
       longest lead and the latest register stay inside 0.57 ns
     - +0.032 / +0.036
     - 0.604
     - 0.346 to 0.453
     - bank 0's port B, which only writes, drifted 0.036 ns after global
       route and set the skew
   * - t10
     - a short lead for port B of the 2P macros
     - -0.004 / +0.023
     - 0.613
     - 0.344 to 0.462
     - leads measured on global routes for a leaf moved to another net read
       its old route, so the moves of that stage landed wrong
   * - t11
     - on global routes, a round that may move leaves, the incremental
       route, then a round that only resizes
     - +0.007 / +0.020
     - 0.538
     - 0.339 to 0.391
     - leads within 0.02 ns of the global route's figures once routed
       (commit 0bf866d); the review of the plan then found RC-01 to RC-03

   * - t12
     - t11 with the Metal2 adjustment at 0.60 instead of 0.65
     - +0.007 / not routed
     -
     -
     - two gcell edges still over the adjusted capacity by one track each, so
       the edges are not a Metal2 shortage and the setting was kept
   * - t13
     - review fixes: a leaf for each SRAM clock pin (RC-01), and read
       registers more than 50 um from their pin moved back after global
       placement (RC-03)
     - -0.035 / -0.195
     - 0.525
     - 0.270 to 0.421
     - a leaf copied for one pin was placed inside its mirrored macro and
       legalized far away: bank 1's read lead fell from 0.377 ns on global
       routes to 0.287 ns routed
   * - t14
     - copies and moved leaves placed just outside the pin band in front of
       the pin
     - +0.007 / +0.021
     - 0.587
     - 0.316 to 0.421
     - kept (commits 59b9333, 1e967c4); the drive memory's read lead ends at
       0.333 ns, under the global route range, and bank 0's read sets the
       worst slack
   * - t15
     - 2P read range raised to 0.40 to 0.44 ns at the tree (0.39 to 0.43 on
       global routes) and the skew target lowered to 0.55 ns, so that a read's
       lead covers its register's smallest lag (review RC-02)
     - -0.130 / -0.211
     - 0.570
     - 0.339 to 0.419
     - only four or five tree nets were early enough for the capture banks,
       none of which put them in range, and their reads failed; the ranges
       of t14 were restored
   * - t16
     - t14 with the placement's density margin at 0.05 instead of 0.10
       (target density 0.57), to spread the west half of the band, which
       holds 500 to 714 cells per 100 um square against 180 to 400 in the
       east (review RC-04)
     - global route only
     -
     -
     - 53 gcell edges over the adjusted capacity (t14: 2), with the
       tightest gcell at 85%, and 2,464,087 um of wire on the first global
       route against t14's 2,374,937 um, so the margin of 0.10 was kept

t14 kept hold at +0.053 ns (fast corner), 1.40 ns of mean insertion and 0
router violations. The release build of the same commits (run r16) repeated
it byte for byte (final DEF sha256 d337674c2ac466e0...).

What was not checked
--------------------

The trials ran no sign-off and no project check other than the flow's own
reports. t1 placed its pins by region, so its congestion figures are those of
different pin positions. Trials t4 to t10 changed several details at once
where each fix followed from the previous trial's cause, so the share of each
change in the final figures was not measured.
