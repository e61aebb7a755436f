kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# Outline at RTL freeze: about 1.5:1 at 52% utilization (cells and SRAMs over the core).
# Cells and SRAMs measured 957,300 um2 after routing at freeze; 50.5% to 53.5% with the margins gives this range.
[[goal]]
figure = "die_area_um2"
min = 1830000
max = 1950000
