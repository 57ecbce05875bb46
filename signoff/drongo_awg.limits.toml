kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 33.333
uncertainty_ns = [1.0, 1.0]

[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [1.0, 1.0]

# PORTS
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 3.8]
against = "pin"

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 4.2]
against = "pin"

[[timing.port]]
name = "tmr_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_max_update_cycles"
max = 600

[[goal]]
figure = "bench_max_marker_to_dac_cycles"
max = 13

[[goal]]
figure = "marker_to_dac_spread_cycles"
value = "bench_max_marker_to_dac_cycles - bench_min_marker_to_dac_cycles"
max = 0

[[goal]]
figure = "bench_max_dac_gap_cycles"
max = 0

# OUTLINE
# 1.6:1 at 53% utilization of the first placement, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 2356000
