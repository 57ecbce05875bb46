# One spare flop's clock pin taken off its hold net and left on a net of its own, so that
# it is an unclocked register pin that no hold cell ties.
set flop [$block findInst spare_g00_flop_0]
set clock_pin [$flop findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect [odb::dbNet_create $block case_open_clock]
