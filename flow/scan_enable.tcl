# SCAN ENABLE TREE
# scan_en is constant in both modes, so no repair balances its net, and placement leaves it
# as chains of repeaters up to fifteen deep. Those come out. The loads are then split by
# location into groups of at most the fanout limit, each group gets a buffer at its
# centroid, and the new buffers are grouped again until the port drives one root buffer.
proc pin_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set master [[$iterm getInst] getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Splits {x y name} items across their wider side until each part holds at most the fanout
# limit, with the parts kept about equally full.
proc split_by_location {items limit} {
    set count [llength $items]
    if {$count <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -index 2 $items]]
    set groups [expr {($count + $limit - 1) / $limit}]
    set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat [split_by_location [lrange $sorted 0 $first-1] $limit] \
        [split_by_location [lrange $sorted $first end] $limit]]
}

set scan_enable_net [[$block findBTerm scan_en] getNet]

# Placement's buffers and inverter pairs go, and their loads return to the port's net.
proc repeater_tree {net inverted} {
    set repeaters {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
            lassign [repeater_tree [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]] more more_loads
            lappend repeaters $inst {*}$more
            lappend loads {*}$more_loads
        } elseif {$inverted} {
            error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
        } else {
            lappend loads $iterm
        }
    }
    return [list $repeaters $loads]
}

lassign [repeater_tree $scan_enable_net 0] old_repeaters loads
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $scan_enable_net
}
foreach inst $old_repeaters {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            odb::dbNet_destroy [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}
puts "scan enable tree: [llength $old_repeaters] earlier repeaters removed"

set level 0
while {1} {
    set loads {}
    foreach iterm [$scan_enable_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [pin_location $iterm] [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
    }
    if {$level > 0 && [llength $loads] <= 1} {
        break
    }
    set groups [expr {[llength $loads] <= $scan_enable_fanout ? [list $loads] : [split_by_location $loads $scan_enable_fanout]}]
    set cell [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_buffer}]
    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $dbu}]
        insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap item $group {lindex $item 2}]] \
            -location [list $x $y] -buffer_name scan_enable_${level}_$index -net_name scan_enable_${level}_$index
        incr index
    }
    puts "scan enable tree: level $level has $index buffers ($cell) for [llength $loads] loads"
    incr level
}
