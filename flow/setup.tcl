set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] settings.tcl]

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
set setup_corner slow
if {[info exists ::env(CORNER)]} {
    set setup_corner $::env(CORNER)
}
foreach lib $::env([string toupper $setup_corner]_LIBS) {
    read_liberty $lib
}

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
source $::env(RC_SCRIPT)
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Scan twin of a flop master: the same cell name with the scan prefix, or nothing.
proc scan_twin {master} {
    if {![regsub {^sg13g2_df} [$master getName] {sg13g2_sdf} name]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}
