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

# SRAM CLOCK LEAD
# The SRAM clock pins should lead the register mean, which widens the SRAM read paths. The
# tree builder clocks an SRAM early only where a path needs it. Each SRAM hangs on a leaf
# buffer of its own, and where its lead falls short, that buffer moves up the tree a level
# at a time, as long as the level above has room under the fanout limit and the lead stays
# within its range.
lassign $sram_clock_lead least_lead most_lead
estimate_parasitics -placement
set scene [lindex [scene_names] 0]
lassign [sink_arrivals clk_dsp $scene] registers macros
set register_mean [mean [dict values $registers]]
foreach name [dict keys $macros] {
    set pin [get_pins $name]
    set iterm [$block findITerm $name]
    set lead [expr {$register_mean - [clock_arrival clk_dsp $pin $scene]}]
    while {$lead < $least_lead} {
        set leaf [[$iterm getNet] getFirstOutput]
        set leaf_input [[$leaf getInst] findITerm A]
        set old_net [$leaf_input getNet]
        set level_above [$old_net getFirstOutput]
        if {[llength [[$leaf getNet] getITerms]] > 2 || $level_above eq "NULL" ||
            [[$level_above getInst] findITerm A] eq "NULL"} {
            break
        }
        set net_above [[[$level_above getInst] findITerm A] getNet]
        if {[llength [$net_above getITerms]] > $clock_cluster_size} {
            break
        }
        $leaf_input disconnect
        $leaf_input connect $net_above
        estimate_parasitics -placement
        set new_lead [expr {$register_mean - [clock_arrival clk_dsp $pin $scene]}]
        if {$new_lead > $most_lead} {
            $leaf_input disconnect
            $leaf_input connect $old_net
            estimate_parasitics -placement
            break
        }
        set lead $new_lead
    }
    puts [format "SRAM clock lead: %s %.3f ns" $name $lead]
}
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
