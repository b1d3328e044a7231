# Arcachon-DBF sign-off configuration (implementation side; limits are in the included file)
include = "signoff/dbf.limits.toml"
design = "design.json"
# about 120,000 cells: every tool of the sign-off gets three times its usual time
patience = 3

[files]
synth = "build/synth/dbf_synth.v"
def = "build/flow/final/dbf_final.def"
gds = "build/flow/final/dbf_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# register port request, address and data into clk; done level back into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "the request level is synchronized into clk before the held address and data are sampled"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by a two-flop reset synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after placement"

# Scan port budgets, from the specification (Clocks, resets and modes)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "in_credit*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*", "reg_irq"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
