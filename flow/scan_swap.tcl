# SCAN FLOPS
# Every flop becomes its scan twin under the same name, with its nets kept. The scan
# enable goes to every SCE pin, and the SCD pins stay open until the chains are stitched
# after global placement. The masters differ in pins, so each flop is made anew.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

# Plain flops and latches that remain have no scan twin in the library.
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} {
        incr plain
        puts "no scan twin: [$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "scan flops: $swapped swapped, $plain sequential cells left without a twin"
if {$plain} {
    error "sequential cells without a scan twin remain"
}
