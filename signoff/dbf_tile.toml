include = "signoff/dbf_tile.limits.toml"
design = "designs/dbf_tile.json"

[files]
synth = "build/dbf_tile/synth.v"
def = "build/dbf_tile/final.def"
gds = "build/dbf_tile/final.gds"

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
