kind = "block"
kit = "asap7"
cells = 24000                      # twice the planned 12,000 placed cells of the two-beam tile

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 3% static drop; the top holds 2.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# GOALS

[[goal]]
figure = "period_clk_ns"           # the two-beam derivative runs at the 1.50 GHz grade
max = 0.666

[[goal]]
figure = "die_area_um2"           # 1:2.5 outline at 68% utilization
max = 2990
