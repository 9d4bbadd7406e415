kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.14

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 4.64]
output_ns = [0.0, 4.64]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_throughput_msps"
min = 140.0

[[goal]]
figure = "bench_estimate_latency_pct"
max = 100.0

[[goal]]
figure = "die_area_um2"
max = 2302756.0
