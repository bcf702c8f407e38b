kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["smp_clk"]
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["smp_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["smp_i", "smp_q", "ref_i", "ref_q"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["rst_n", "cmd_data", "cmd_valid", "sts_ready"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["cmd_ready", "sts_data", "sts_valid"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["out_i", "out_q"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["lo_valid", "lo_phase"]
modes = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["smp_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_update_cycles"
max = 9600

[[goal]]
figure = "bench_max_update_cycles"
max = 9600

[[goal]]
figure = "die_area_um2"
max = 5723000
