# Two spare flops of one group on its hold net, and the nearest spare flop to a place
# beside the first: while both are held, once the first has its clock moved onto a clock
# net, and once the second drives a net as well.
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] \
    platforms ihp-sg13g2]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# BLOCK
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip spare_case]
$block setDefUnits 1000
$block setDieArea [odb::Rect x 0 0 200000 200000]
source flow/eco_queries.tcl

set hold [new_cell sg13g2_tielo spare_g00_hold_0]
place_new $hold {30000 10000}
set low [new_net spare_g00_low_0]
connect $hold L_LO $low
foreach {index x} {0 10000 1 20000} {
    set flop [new_cell sg13g2_sdfrbpq_1 spare_g00_flop_$index]
    place_new $flop [list $x 10000]
    foreach pin {D SCD SCE CLK RESET_B} {
        connect $flop $pin $low
    }
}
set clock [new_net clk_dsp]

# QUERIES
proc query {name} {
    if {[catch {nearest_spare flop {9000 10000}} spare]} {
        puts "case $name: error $spare"
    } else {
        puts "case $name: [$spare getName]"
    }
}
query held
set clock_pin [[$block findInst spare_g00_flop_0] findITerm CLK]
$clock_pin disconnect
$clock_pin connect $clock
query clock_taken
connect [$block findInst spare_g00_flop_1] Q [new_net eco_flag]
query none_free
