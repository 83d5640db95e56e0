kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["codec_clk"]
modes = ["func"]
period_ns = 7.44
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["codec_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["fm_*"]
modes = ["func"]
input_ns = [0.0, 4.84]
output_ns = [0.0, 4.84]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["rnd_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["pnl_*"]
modes = ["func"]
input_ns = [0.0, 3.35]
output_ns = [0.0, 3.35]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_line_cycles"
max = 448

# Outline fixed at RTL freeze (die 2891.04 x 1459.08 um), for both revisions.
[[goal]]
figure = "die_area_um2"
min = 4218000
max = 4218500

# Power on the workload, for both revisions, from release 1.1 on.
[[goal]]
figure = "power_mw"
max = 85.0
