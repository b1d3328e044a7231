# Arcachon-DBF: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# twice the planned size of about 112,000 cells, corrected from the first synthesis at FILTER_LINES = 4
cells = 224000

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

# outline at 46% utilization outside the macros and 1.4:1, from the frozen netlist (die 3,067.20 x 2,199.96 um)
[[goal]]
figure = "die_area_um2"
min = 6612000
max = 6883000

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.37
max = 1.43
