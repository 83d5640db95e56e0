# Speed grade for 144 Hz panels: the final revision's function with its late
# change, at a codec clock of 448 x 360 kHz = 161.28 MHz (2,500 lines at
# 144 Hz), in the same outline and pins. Port budgets keep their shares of
# the codec period (frame memory 65%, renderer 40.3%, panel 45%), rounded
# up; the AHB-Lite side and the scan shift are unchanged.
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
period_ns = 6.20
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
input_ns = [0.0, 4.04]
output_ns = [0.0, 4.04]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["rnd_*"]
modes = ["func"]
input_ns = [0.0, 2.50]
output_ns = [0.0, 2.50]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["pnl_*"]
modes = ["func"]
input_ns = [0.0, 2.80]
output_ns = [0.0, 2.80]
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

# The same outline as the released revisions (die 2891.04 x 1459.08 um).
[[goal]]
figure = "die_area_um2"
min = 4218000
max = 4218500

# Power on the workload at 161.28 MHz: the released goal of 85 mW at
# 134.4 MHz, at the same energy per line.
[[goal]]
figure = "power_mw"
max = 102.0
