# Arcachon-DBF sign-off configuration (implementation side; limits are in the included file)
include = "signoff/dbf.limits.toml"
design = "design.json"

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
