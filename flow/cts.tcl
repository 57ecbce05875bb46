source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_sdc $::env(SDC)
eval $::env(LAYOUT_PRESETS)
set_routing_layers -signal $signal_layers -clock $signal_layers

source [file join [file dirname [info script]] scan_enable.tcl]
detailed_placement

# PORT BUFFERS
# Each data port keeps the one buffer that placement gave it. Setup repair would take out
# those on paths with slack to spare, and the inputs would then meet logic directly.
set unbuffered {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set iterms [$net getITerms]
    set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
    if {$inst ne "" && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    } else {
        lappend unbuffered [get_full_name $port]
    }
}
puts "port buffers: kept on all data ports but [join [lsort -dictionary $unbuffered] {, }]"

# CLOCK TREES
# Both clocks get their own tree from their pins at the south-west corner. Leaf clusters
# hold at most the fanout limit, and the tool's own skew bound keeps the registers together,
# so that only the SRAM clock pins, whose read paths gain from it, are clocked early.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -buf_list $clock_buffers \
    -root_buf $clock_root_buffer {*}$::env(TREE_OPTIONS)
detailed_placement

# SRAM CLOCKS
# Lead of the SRAM clock pins and lag of their read registers, on placement wires. The
# global route stage sets both again on its own wires.
set sram_clock_wires -placement
set sram_clock_moves 1
set sram_clock_lead_ranges $sram_clock_lead_tree
set scene [lindex [scene_names] 0]
source [file join [file dirname [info script]] sram_clocks.tcl]
global_connect
detailed_placement
estimate_parasitics -placement

check_placement -verbose

write_db $::env(OUTPUT_DB)

# REPORTS
# Slow corner, wires estimated from the placement, and the port budgets taken again from
# the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
clock_summary cts {clk_dsp clk_cfg}
timing_summary cts
