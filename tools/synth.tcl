set_thread_count $env(THREADS)

# LIBRARIES
foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEFS)

# Scan flops come from the layout flow, and clock gates, delay cells, fillers and
# three-state cells are placed by hand or not at all. sg13g2_dfrbp_2 is barred as in the
# open flow's platform for this kit.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*
    sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn*}

# DESIGN
# Registers stay as written and keep their polarity, because the register checks and the
# equivalence proof pair them by name with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $env(TOP) -parameter TAPS=$env(TAPS) $env(RTL_FILES)
link_design $env(TOP)
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SDC)

# BUILD
synthesize -stages $env(STAGES_DIR)
write_netlist $env(NETLIST)

# REPORTS
report_cell_usage
report_design_area
report_checks -path_count 10

# CELL COUNT
# Buffers, ties and macros are left out of the figure that sizes the design.
set counted 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf|tie)} $master] || [regexp {^RM_IHPSG13} $master]} continue
    incr counted
}
puts "synthesized cells (no buffers, ties or macros): $counted"
set figure [open $env(REPORT_DIR)/synth_count.txt w]
puts $figure $counted
close $figure
