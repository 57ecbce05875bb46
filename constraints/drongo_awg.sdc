set mode func
foreach name {MODE SIGNOFF_MODE} {
    if {[info exists ::env($name)]} {
        set mode $::env($name)
        break
    }
}
set shift [expr {$mode eq "shift"}]

# CLK_DSP
# The speed grade's period at the slow corner. Every bound of one clk_dsp period below takes it.
set dsp_period 7.143
create_clock -name clk_dsp -period [expr {$shift ? 50.0 : $dsp_period}] [get_ports clk_dsp]
set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

# CLK_CFG
create_clock -name clk_cfg -period [expr {$shift ? 50.0 : 33.333}] [get_ports clk_cfg]
set_clock_uncertainty -setup 1.0 [get_clocks clk_cfg]
set_clock_uncertainty -hold 1.0 [get_clocks clk_cfg]

# TEST CONTROLS
# scan_en is 0 in functional mode and 1 in shift, where every flop takes its scan input.
set_case_analysis $shift [get_ports scan_en]
# test_mode is 0 in functional mode and 1 in shift, where the reset pins bypass their synchronizers.
set_case_analysis $shift [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
# Every port has its delays in both modes, so that none is left untimed. The mode
# exceptions further down then keep the setup checks of each mode to its own ports.
source /opt/signoff/sdc.tcl
set dsp_outside [at_mean_arrival clk_dsp]
set cfg_outside [at_mean_arrival clk_cfg]

# ADC AND DAC
# The converters are clocked from the chip's clock pad beside clk_dsp, so these budgets
# count from the clock pin.
set_input_delay -clock clk_dsp -max 3.8 [get_ports {adc_data[*] adc_valid}]
set_input_delay -clock clk_dsp -min 0.0 [get_ports {adc_data[*] adc_valid}]
set_output_delay -clock clk_dsp -max 4.2 [get_ports {dac_data[*] dac_valid}]
set_output_delay -clock clk_dsp -min 0.0 [get_ports {dac_data[*] dac_valid}]

# TIMING RECEIVER
set_input_delay {*}$dsp_outside -max 3.3 [get_ports {tmr_freq[*] tmr_marker}]
set_input_delay {*}$dsp_outside -min 0.0 [get_ports {tmr_freq[*] tmr_marker}]

# REGISTER PORT
set_input_delay {*}$cfg_outside -max 13.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 13.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# SCAN
# Chains 0 to 6 shift on clk_dsp and chain 7 on clk_cfg.
set dsp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$dsp_outside -max 10.0 $dsp_scan_in
set_input_delay {*}$dsp_outside -min 0.0 $dsp_scan_in
set_output_delay {*}$dsp_outside -max 10.0 $dsp_scan_out
set_output_delay {*}$dsp_outside -min 0.0 $dsp_scan_out
set_input_delay {*}$cfg_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# MODE EXCEPTIONS
# Hold stays on every port in both modes.
if {!$shift} {
    # scan_in reaches only scan data pins, which scan_en deselects in functional mode.
    set_false_path -setup -from [get_ports {scan_in[*]}]
    # The tester reads scan_out only in shift, so its functional setup check is dropped.
    set_false_path -setup -to [get_ports {scan_out[*]}]
} else {
    # In shift every flop takes its scan input, so the functional inputs reach no data pin that is read.
    set_false_path -setup -from [get_ports {adc_data[*] adc_valid tmr_freq[*] tmr_marker cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
    # The converters and the register port master ignore the block's outputs while the chains shift.
    set_false_path -setup -to [get_ports {dac_data[*] dac_valid cfg_ack cfg_rdata[*]}]
}

# RESETS
# Both reset pins are sampled like data by the first stage of their reset synchronizer.
set_input_delay -clock clk_dsp 0.0 [get_ports rst_dsp_n]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]

# rst_dsp_n is asynchronous to clk_dsp, so it gets a bound of one clk_dsp period instead of a budget.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n]
# rst_dsp_n has no hold relation to clk_dsp, because it is asynchronous.
set_false_path -hold -from [get_ports rst_dsp_n]
# rst_cfg_n is asynchronous to clk_cfg, so it gets a bound of one clk_dsp period instead of a budget.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# rst_cfg_n has no hold relation to clk_cfg, because it is asynchronous.
set_false_path -hold -from [get_ports rst_cfg_n]

# REGISTER PORT CROSSING
# The request and the acknowledge cross between the clocks into two-flop synchronizers,
# and the address, write data and read data wait in held registers until the synchronized
# handshake reads them. Each crossing path is bounded to one clk_dsp period, so that a held
# word settles well before the handshake two synchronizer stages later can use it.
set request_first [get_cells {u_register_bank.u_request_sync.metastable*}]
set acknowledge_first [get_cells {u_register_port.u_acknowledge_sync.metastable*}]
set cfg_held [get_cells {u_register_port.held_*}]
set dsp_held [get_cells {u_register_bank.read_data*}]

# The request level enters the clk_dsp synchronizer from an unrelated clock.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_cfg] -to $request_first
# Synchronizer input: no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_cfg] -to $request_first
# The acknowledge level enters the clk_cfg synchronizer from an unrelated clock.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to $acknowledge_first
# Synchronizer input: no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_dsp] -to $acknowledge_first
# The held address and write data are read by clk_dsp only once the request has been synchronized.
set_max_delay $dsp_period -ignore_clock_latency -from $cfg_held -to [get_clocks clk_dsp]
# Held words stay stable around every clk_dsp edge that reads them, so hold cannot fail.
set_false_path -hold -from $cfg_held -to [get_clocks clk_dsp]
# The held read data is read by clk_cfg only once the acknowledge has been synchronized.
set_max_delay $dsp_period -ignore_clock_latency -from $dsp_held -to [get_clocks clk_cfg]
# Held words stay stable around every clk_cfg edge that reads them, so hold cannot fail.
set_false_path -hold -from $dsp_held -to [get_clocks clk_cfg]
