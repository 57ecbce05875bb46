r02: the power grid walled off the signal layers
================================================

The first global route overflowed by about 22,000 tracks, and no layer
adjustment moved it far. The congestion map showed full columns on Metal2 to
Metal4 along every Metal5 strap.

Cause: the grid joined each horizontal Metal5 strap to the Metal1 rail
beneath it along its full length. Each join was a via stack 1.9 mm long, so
every strap became a wall across the core for the lower layers.

Fix (flow/pdn.tcl): the Metal5 straps sit midway between rails and connect
only to the TopMetal1 straps, as the power grid section of the specification
describes. Both nets still pass check_power_grid.

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - global-route overflow
     - about 22,000 tracks
     - 0
   * - total usage
     - 
     - 21.5%

The figure before the fix is from the run's log summary; that database was not
kept.
