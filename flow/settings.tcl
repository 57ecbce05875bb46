# CELLS
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}

# FLOORPLAN
set core_utilization 0.53                  ;# cells, scan flops and macros over the core
set planned_utilization 0.664              ;# the same share in the set outline, as the floorplan reports it
set die_aspect 1.6                         ;# die width over height
set core_margin 20.0                       ;# um from die edge to core, rounded up to the site grid
set core_rows 275                          ;# the compact outline of release 4.0; empty to size it
set root_space 200.0                       ;# um left free at the south-west corner for the clock root

# MACROS
set north_west_macros {*u_drive_memory.u_macro}
set north_east_macros {*u_playback_table*.u_macro}
set south_west_macros {}
set south_east_macros {*u_capture_bank*.u_macro}
set west_macros {*u_target_memory.u_macro}   ;# on the west core edge, over the clock corner
set corner_rows 21                         ;# rows of the clock corner under the west macro's halo
set macro_channel 40.0                     ;# um between macros of a row
set macro_halo 40.0                        ;# um kept free of cells beside a macro
set macro_pin_halo 12.0                    ;# um kept free on the pin edge

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set clock_pin_span 40.0                    ;# um of the south edge for clocks and resets
set pin_plan flow/pin_plan.tsv             ;# release 3.1's pins, moved into the compact regions; empty to place by region

# PLACEMENT
set density_margin 0.10                    ;# target density over the cells' share of the free rows
set read_register_reach 50.0               ;# um from its SRAM pin, at most, for a read register

# SPARE CELLS
set spare_plan flow/spare_group.tsv        ;# kinds and counts of one group
set spare_distance 250.0                   ;# um, Manhattan, from any point of the rows to a group's centre
set spare_site_allowance 20.0              ;# um of that kept for legalization and the group's own extent
set spare_sample 10.0                      ;# um between the points that the sites must cover
set spare_group_rows 3
set spare_hold_cell sg13g2_tielo
set spare_hold_fanout 8                    ;# the Liberty fanout limit

# SCAN
set dsp_chain_count 7
set scan_band_rows 10                      ;# rows in one band of the serpentine order
set first_stage_pattern {*.metastable*}    ;# synchronizer first stages, never at a chain end

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8                   ;# the Liberty fanout limit binds clock nets too
set sram_clock_lead {0.30 0.53}            ;# ns before the register mean, at the slow corner, routed (clock check)
# SRAM clock branch (specification, sections SRAM clock branch and Skew margin). A read's
# floor is the lead it needs without variation, plus 5% of its uncommon clock delay, the
# setup goal and the routing term; each kind's floor holds a share of 0.09, 0.055 and
# 0.07 ns for the variation, and a read whose own share is larger gets its own floor.
set sram_read_need {2P 0.35 1P32 0.17 1P16 0.03} ;# ns, clock to output at the slew bound, 5% data derate
set sram_read_floor {2P 0.525 1P32 0.31 1P16 0.19} ;# ns, lead plus earliest read register lag, routed
set sram_clock_slew {slow 0.07}            ;# ns at the SRAM clock pins, where the read budget takes the clock to output
set sram_read_allowance 0.02               ;# ns over the floor at the tree and on global routes: twice the size step
set sram_clock_lead_ranges {2P {0.38 0.42 0.48} 1P32 {0.30 0.34 0.40} 1P16 {0.30 0.34 0.40} write {0.30 0.42 0.48}} ;# least, aim, most; port B shares port A's leaf
set sram_lead_tolerance 0.01               ;# ns, a lead this near its target fits
set sram_trunk_buffer sg13g2_buf_16        ;# every long wire of a branch hangs on the largest buffer
set sram_trunk_most 3                      ;# trunk buffers at most between a tap and a branch buffer
set sram_branch_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} ;# on a short wire at its one leaf
set read_branch_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} ;# its net runs along the pin face to four leaves
set sram_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set read_register_lag {0.12 0.135 0.15}    ;# ns after the register mean: least, aim, most, at the top of the tree's spread
set sram_read_slack_goal 0.08             ;# ns, the sign-off goal, shown beside each read
set clock_skew_target 0.62                 ;# ns on global routes, which the clock tune takes down to its target
set clock_skew_routed_target 0.57          ;# ns, routed, slow corner: 0.03 ns under the limit is kept for a metal-only ECO and for extraction

# CLOCK GATES
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_output GCLK
set expected_clock_gates 9                 ;# one for each gated register group of the RTL

# SCAN ENABLE TREE
set scan_enable_fanout 8
set scan_enable_leaf_buffer sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_8        ;# levels above the leaves

# REPAIR
set repair_corners {slow fast}
set repair_modes {func shift}
set setup_margin 0.85                      ;# ns, above release 1.2's worst slack, so that repair reaches the paths that set it
set hold_margin 0.10                       ;# ns, with room for what the detailed route and its antenna repair take
set sram_hold_uncertainty 0.15             ;# ns, the clk_dsp hold uncertainty and 0.1 ns of margin at SRAM inputs

# ROUTING
set signal_layers Metal2-Metal5            ;# Metal1 carries the rails and the cell pins
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10                      ;# percent below the antenna ratio limits, on the global routes
set antenna_route_margin 12                ;# percent, on the detailed routes
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# CLOCK TUNE
set sram_tune_routing 0.005                ;# ns that the tune's last routing moved a read, in a floor
set sram_tune_allowance 0.01               ;# ns over the floor that a read aims at on the routed wires
set clock_skew_tuned_target 0.56           ;# ns over all sinks on the routed wires, before the resized nets move
set clock_lag_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} ;# in front of a branch buffer whose sizes alone miss

# FINISH
set final_modes {func shift}
set final_corners {slow typ fast}
set spef_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
