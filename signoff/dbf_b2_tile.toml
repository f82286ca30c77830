include = "signoff/dbf_b2_tile.limits.toml"
design = "designs/dbf_b2_tile.json"

[files]
synth = "build/dbf_b2_tile/synth.v"
def = "build/dbf_b2_tile/final.def"
gds = "build/dbf_b2_tile/final.gds"

# MACROS
# The top's testbench tests the tile where it stands, so the SRAM model is needed here too.

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# PRODUCT GATE RUNS
# The top's workload rarely takes a u, v or w coefficient to zero with live data. This bench
# drives the tile alone through swaps to and from zero on every beam and stage, codes of each
# Booth class and resets in traffic, against a reference in the bench.
[[extra_bench]]
top = "dbf_tile_gate_tb"
files = ["tb/dbf_model_pkg.sv", "tb/dbf_tile_gate_tb.sv"]
plusargs = ["+seed=21", "+seed=22"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dbf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_tile.shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# PORT BUDGETS
# Both ends of every tile port are registered in the spine, so each side gets 40% of the
# period (Arborg-DBF floorplan of the tile, Port budgets).

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.2664]
output_ns = [-0.01, 0.2664]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [-0.01, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# POWER
# Power and drop are taken over the steered run's window, where every section of every beam
# works on live data.

[power]
workload = "test=steered,seed=23"
from_ns = "steered_from_ns"
to_ns = "steered_to_ns"

# Release 3.0's 23.1 mW for four beams, per beam, for two.
[[goal]]
figure = "power_mw"
max = 11.6
