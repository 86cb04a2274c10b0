kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_ready"
modes = ["func"]
input_ns = [0.0, 3.8]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 3.1]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_push_cycles"
max = 1690

# Outline at 57% utilization, fixed at RTL freeze: 1,609,483 um2 of routed
# cells over 0.57, plus 2,171,083 um2 of macros, plus the die margins
[[goal]]
figure = "die_area_um2"
max = 5110000
