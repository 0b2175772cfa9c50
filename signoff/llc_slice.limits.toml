kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "hclk"
modes = ["func", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "shift_ph*"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "mesh_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mem_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_return_gbps"
min = 25.6

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline: four columns of 150 um partitions, two rows of 144 um, the 100 um spine, 10 um channels and edges
[[goal]]
figure = "die_area_um2"
max = 265200
