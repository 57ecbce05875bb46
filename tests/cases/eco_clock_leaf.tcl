# A clock tree with one free leaf and one behind a clock gate, the gated leaf nearest the
# place that asks for one. Each query prints its leaf or its error.
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] \
    platforms ihp-sg13g2]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# BLOCK
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip leaf_case]
$block setDefUnits 1000
$block setDieArea [odb::Rect x 0 0 200000 200000]
source flow/eco_queries.tcl

proc cell {master name x y args} {
    set inst [new_cell $master $name]
    place_new $inst [list $x $y]
    foreach {pin net_name} $args {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            set net [new_net $net_name]
        }
        connect $inst $pin $net
    }
    return $inst
}

set clock [odb::dbBTerm_create [new_net clk_dsp] clk_dsp]
$clock setIoType INPUT

# TREE
# The free leaf clocks three flops far from the place, the gated leaf two beside it.
cell sg13g2_buf_16 root 10000 10000 A clk_dsp X clk_root
cell sg13g2_buf_2 leaf_free 150000 150000 A clk_root X clk_free
cell sg13g2_slgcp_1 gate 40000 40000 CLK clk_root GCLK clk_gate_out
cell sg13g2_buf_2 leaf_gated 50000 50000 A clk_gate_out X clk_gated
foreach index {0 1 2} {
    cell sg13g2_sdfrbpq_1 free_reg$index [expr {150000 + 8000 * $index}] 160000 CLK clk_free
}
foreach index {0 1} {
    cell sg13g2_sdfrbpq_1 gated_reg$index [expr {50000 + 8000 * $index}] 60000 CLK clk_gated
}

# QUERIES
foreach {name port max_fanout} {near_gate clk_dsp 8 free_leaf_full clk_dsp 3 no_port clk_none 8} {
    if {[catch {ungated_leaf $port {52000 52000} $max_fanout} leaf]} {
        puts "case $name: error $leaf"
    } else {
        puts "case $name: leaf [$leaf getName] with [sink_count $leaf] sinks"
    }
}
