kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.040]

# Outline at 53% utilization: 4,905 um2 of synthesized cells and 6,216 um2 of macros need a core of 20,983 um2,
# a partition of 150 x 144 um with the 1.08 um core inset
[[goal]]
figure = "die_area_um2"
max = 21600
