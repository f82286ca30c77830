kind = "block"
kit = "asap7"
cells = 64000                      # twice the planned 32,000 placed cells of the two-beam top's own logic

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% static drop; the tile holds 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 3.0   # SRAM power for drop analysis; the result is an estimate

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# PORTS

[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = ["sym_strobe"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["egress_*"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "pstrb", "pprot"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Scan ends in function: held to the functional ingress and egress budgets
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# GOALS

[[goal]]
figure = "period_clk_ns"           # the two-beam derivative runs at the 1.50 GHz grade
max = 0.666

[[goal]]
figure = "bench_samples_per_beam_cycle"
min = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 25

[[goal]]
figure = "die_area_um2"           # 1.25:1 outline around two rows of six tiles, the spine and the keep-out
max = 70000
