# Arcachon-DBF sign-off configuration (implementation side; limits are in the included file)
include = "signoff/dbf.limits.toml"
design = "design.json"
# about 120,000 cells: every tool of the sign-off gets three times its usual time
patience = 3

[files]
synth = "build/synth/dbf_synth.v"
def = "build/flow/final/dbf_final.def"
gds = "build/flow/final/dbf_final.gds"

# The kit's extra DRC rules run on one core each and take over an hour on this die; a release run leaves them
# out above 10,000 cells as well.
[decks]
extra_rules = false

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

# Register port: request, go, abandoned and done levels and status bits through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.go", "u_regport.abandoned", "u_regport.done_level", "u_regport.core_reset", "u_regs.irq_enable[1]"]
reason = "each slot's request, go and abandoned levels go into clk and its done level back into reg_clk; the sticky CORE_RESET status and its interrupt enable (IRQ_ENABLE bit 1) reach the other domain through synchronizers as well (specification, Clocks, resets and modes)"

# Held address, write data and read data, taken once the request or done level is through its synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_regport.held_addr", "u_regport.held_we", "u_regport.held_wdata"]
to = ["u_regs.*"]
reason = "a slot's address, write flag and data are loaded with its request and stay until its done level has returned, and clk samples them only after the slot's synchronized go"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regport.clear_level"]
to = ["u_regport.reg_rdata", "u_regport.core_reset"]
reason = "read data and a slot's CORE_RESET clear are held in clk until the slot's done level has passed its synchronizer into reg_clk"

# The scan chain's tail in functional mode
[[crossing]]
scheme = "static"
from = ["scan_lockup_*_out"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries the tail of the chain that holds the reg_clk flops, through its closing lockup latch, only in shift mode; in functional mode nothing reads it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by a two-flop reset synchronizer in each domain; reg_rst_n also passes a two-flop synchronizer as data in reg_clk"

# Structure of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latches in front of and behind the reg_clk flops at the tail of one scan chain (specification, Clocks, resets and modes)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide, and no register has a writable bit above bit 2 (interface, Registers)"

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
