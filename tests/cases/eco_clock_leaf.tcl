# A clock tree with one free leaf, one behind a clock gate, one that also feeds the read
# register branch's trunk, and the branches. The gated leaf, the tap leaf and the branch
# leaf lie nearest the place that asks for one. Each query prints its leaf or its error,
# and the kept clock set its count and the nets under dont_touch.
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

# BRANCHES
# The read register branch hangs on a trunk fed by a leaf that clocks one flop beside the
# place, and its own leaf has room there too. The SRAM branch's leaf drives no macro here.
cell sg13g2_buf_2 leaf_tap 51000 51000 A clk_root X clk_tap
cell sg13g2_sdfrbpq_1 tap_reg0 51000 58000 CLK clk_tap
cell sg13g2_buf_16 read_clock_trunk_0 20000 30000 A clk_tap X read_clock_trunk_0_net
cell sg13g2_buf_8 read_clock_branch_0 30000 30000 A read_clock_trunk_0_net X read_clock_branch_0_net
cell sg13g2_buf_4 read_clock_leaf_0 53000 53000 A read_clock_branch_0_net X read_clock_leaf_0_net
foreach index {0 1} {
    cell sg13g2_sdfrbpq_1 read_reg$index [expr {53000 + 8000 * $index}] 56000 CLK read_clock_leaf_0_net
}
cell sg13g2_buf_8 sram_clock_branch_0 90000 20000 A clk_root X sram_clock_branch_0_net
cell sg13g2_buf_4 sram_clock_leaf_0 95000 20000 A sram_clock_branch_0_net X sram_clock_leaf_0_net
foreach net [$block getNets] {
    $net setSigType CLOCK
}

# QUERIES
puts "case leaves: [lsort [lmap entry [clock_leaves clk_dsp] {[lindex $entry 0] getName}]]"
foreach {name port max_fanout} {near_gate clk_dsp 8 free_leaf_full clk_dsp 3 no_port clk_none 8} {
    if {[catch {ungated_leaf $port {52000 52000} $max_fanout} leaf]} {
        puts "case $name: error $leaf"
    } else {
        puts "case $name: leaf [$leaf getName] with [sink_count $leaf] sinks"
    }
}

# KEPT CLOCK SET
[$block findNet clk_gate_out] setSigType SIGNAL
foreach {name port} {keep_unmarked clk_dsp keep_no_port clk_none} {
    if {[catch {keep_clock_set $port} count]} {
        puts "case $name: error $count"
    } else {
        puts "case $name: $count nets"
    }
}
[$block findNet clk_gate_out] setSigType CLOCK
puts "case keep: [keep_clock_set clk_dsp] nets"
set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
set kept_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
puts "case keep_nets: [lsort $kept_nets]"
puts "case keep_insts: [lsort $kept_insts]"
