kind = "block"
kit = "ihp-sg13g2"
# The 8-lane derivative: about 70,000 cells as placed (a third under the
# 16-lane block's 105,000); the ceiling is twice that.
cells = 140000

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

# At 8 lanes compensation takes 16 x 128 = 2,048 cycles and a push arrives
# every 16 us, 2,080 cycles of the core clock.
[[goal]]
figure = "bench_push_cycles"
max = 2080

# Outline of the derivative as first released (die 2,983.52 x 1,513.10 um,
# 4,514,364 um2): no later layout of the derivative takes a larger slot.
[[goal]]
figure = "die_area_um2"
max = 4515000
