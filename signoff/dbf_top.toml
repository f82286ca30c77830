include = ["signoff/dbf_top.limits.toml", "flow/dbf_top/bumps.toml"]
design = "designs/dbf_top.json"
patience = 4

[files]
synth = "build/dbf_top/synth.v"
def = "build/dbf_top/final.def"
gds = "build/dbf_top/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_top.shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "dbf_tile"
lef = "build/dbf_tile/views/dbf_tile.lef"
gds = "build/dbf_tile/final.gds"
lib = { slow = "build/dbf_tile/views/dbf_tile_slow.lib", typical = "build/dbf_tile/views/dbf_tile_typical.lib", fast = "build/dbf_tile/views/dbf_tile_fast.lib" }

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "APB4 protection attributes are accepted and ignored, as the register file has no secure or privileged space"

# GENERATED FILES

[[rebuilt]]
committed = "flow/dbf_top/bumps.toml"
built = "build/dbf_top/bumps.toml"

# PORT BUDGETS IN SHIFT
# In shift every port keeps at least its functional budget.

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.36]
