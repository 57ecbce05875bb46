# CELLS
set layout_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}

# FLOORPLAN
set core_utilization 0.53                  ;# cells, scan flops and macros over the core
set die_aspect 1.6                         ;# die width over height
set core_margin 20.0                       ;# um from die edge to core, rounded up to the site grid
set root_space 200.0                       ;# um left free at the south-west corner for the clock root

# MACROS
set north_west_macros {*u_drive_memory.u_macro}
set north_east_macros {*u_playback_table*.u_macro}
set south_west_macros {}
set south_east_macros {*u_target_memory.u_macro *u_capture_bank*.u_macro}
set macro_channel 40.0                     ;# um between macros of a row
set macro_halo 40.0                        ;# um kept free of cells beside a macro
set macro_pin_halo 12.0                    ;# um kept free on the pin edge

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set clock_pin_span 40.0                    ;# um of the south edge for clocks and resets

# PLACEMENT
set density_margin 0.10                    ;# target density over the cells' share of the free rows

# SCAN
set dsp_chain_count 7
set scan_band_rows 10                      ;# rows in one band of the serpentine order
set first_stage_pattern {*.metastable*}    ;# synchronizer first stages, never at a chain end
