# A spare flop taken with the ECO queries, as an ECO takes it, and its clock pin lifted
# off the hold net onto a net of its own. Taking it must work under the flow's dont_touch,
# and the constraint check must then see an unclocked register pin that no hold cell ties.
source flow/eco_queries.tcl
set flop [nearest_spare flop {0 0}]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [odb::dbNet_create $block case_taken_clock]
