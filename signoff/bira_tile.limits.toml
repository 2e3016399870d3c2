# bira_tile: one lane's analyzer tile, hardened and placed eight times
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 58% utilization at 1:1.3 (84.51 x 109.89 um)
[[goal]]
figure = "die_area_um2"
max = 9300
