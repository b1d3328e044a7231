# Arcachon-DBF: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# twice the estimate of about 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# core clock, five times the 27 MHz video reference
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

# register port, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.22]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "in_credit*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*", "reg_irq"]
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# one pair per 112 cycles, sustained, from the workload run
[[goal]]
figure = "bench_cycles_per_pair"
max = 112
