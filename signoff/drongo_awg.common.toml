# MODES
[[mode]]
name = "func"
sdc = ["constraints/drongo_awg.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/drongo_awg.sdc"]
vars = { MODE = "shift" }

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/sram_models.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level", "u_register_bank.acknowledge"]
reason = "the four-phase handshake of the register port: each level enters a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_address", "u_register_port.held_write", "u_register_port.held_wdata"]
reason = "held from the start of a transfer until the DSP side has released it; the DSP side copies them only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_bank.read_data"]
reason = "held from the execution until the clk_cfg side has taken it; cfg_rdata loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
modes = ["func"]
reason = "asynchronous reset pin, sampled by the reset synchronizer of clk_dsp on assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pin, sampled by the reset synchronizer of clk_cfg on assertion and release"
