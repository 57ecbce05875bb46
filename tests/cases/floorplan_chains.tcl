# The reset synchronizer's first stage moved to the end of its chain, a clk_dsp flop listed
# again at the end of chain 7, and chain 6 left out.
set chains {}
foreach line [lrange $chain_lines 1 end] {
    lassign [split $line "\t"] chain clock position name
    dict lappend chains $chain [list $clock $name]
}

foreach chain [dict keys $chains] {
    set entries [dict get $chains $chain]
    set index [lsearch -glob -index 1 $entries {u_reset_dsp.u_synchronizer.metastable*}]
    if {$index >= 0} {
        set first_stage [lindex $entries $index]
        dict set chains $chain [concat [lreplace $entries $index $index] [list $first_stage]]
    }
}
set repeated [lindex [dict get $chains 0] 5 1]
dict lappend chains 7 [list clk_cfg $repeated]
dict unset chains 6

set chain_lines [list [lindex $chain_lines 0]]
dict for {chain entries} $chains {
    set position 0
    foreach entry $entries {
        lappend chain_lines [join [list $chain [lindex $entry 0] $position [lindex $entry 1]] "\t"]
        incr position
    }
}
