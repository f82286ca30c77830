include = ["signoff/dbf_b2_top.limits.toml", "flow/dbf_b2_top/bumps.toml"]
design = "designs/dbf_b2_top.json"
patience = 4

[files]
synth = "build/dbf_b2_top/synth.v"
def = "build/dbf_b2_top/final.def"
gds = "build/dbf_b2_top/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_top.shift.sdc"]

# CLIP AND STROBE RUNS
# The bench allows twelve runs, so the main bench runs the clip tests and the strobe tests in
# lists. This bench runs each of them alone, with the seed that it takes in its list, and counts
# in coverage and mutants.
[[extra_bench]]
top = "dbf_tb"
files = ["tb/dbf_model_pkg.sv", "tb/dbf_tb.sv"]
plusargs = ["+test=clip_beams +seed=13", "+test=clip_near +seed=14", "+test=clip_clear +seed=15",
            "+test=clip_resets +seed=16", "+test=clip_latency +seed=17", "+test=clip_clear_cycle +seed=18",
            "+test=clip_locked +seed=19", "+test=strobe_flag +seed=20", "+test=strobe_locked +seed=21",
            "+test=strobe_clear_cycle +seed=22", "+test=strobe_resets +seed=10", "+test=strobe_traffic +seed=11"]

# MACROS

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "dbf_b2_tile"
lef = "build/dbf_b2_tile/views/dbf_b2_tile.lef"
gds = "build/dbf_b2_tile/final.gds"
lib = { slow = "build/dbf_b2_tile/views/dbf_b2_tile_slow.lib", typical = "build/dbf_b2_tile/views/dbf_b2_tile_typical.lib", fast = "build/dbf_b2_tile/views/dbf_b2_tile_fast.lib" }

# SCAN

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the stitching rewires the tiles' scan inputs, which each tile ignores while scan_en is low"

# CROSSINGS
# Every crossing between clk and pclk is in the control unit.

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_regs.request", "u_control.u_bridge_core.acknowledge"]
reason = "four-phase request and acknowledge of the APB bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_core_reset_sync.first_stage", "u_control.u_core_reset_sync.rst_n_out"]
reason = "core reset port, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_control.u_apb_reset_sync.first_stage", "u_control.u_apb_reset_sync.rst_n_out"]
reason = "APB reset port, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_control.control_rst_n"]
reason = "the core reset reaches the APB side through a synchronizer, so that accesses to core-side registers end with PSLVERR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_regs.hold_write", "u_control.u_apb_regs.hold_word", "u_control.u_apb_regs.hold_wdata", "u_control.u_apb_regs.hold_strobe"]
to = ["u_control.u_bridge_core.access_write", "u_control.u_bridge_core.access_word", "u_control.u_bridge_core.access_wdata", "u_control.u_bridge_core.access_strobe"]
reason = "the APB side's holding registers are stable while the request is high, and the core captures them on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge_core.response_error", "u_control.u_bridge_core.response_data"]
to = ["u_control.u_apb_regs.prdata_reg", "u_control.u_apb_regs.pslverr_reg"]
reason = "the core's read-hold and error registers are stable while the acknowledge is high, and the APB side captures them on the synchronized acknowledge"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "APB4 protection attributes are accepted and ignored, as the register file has no secure or privileged space"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]",
         "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
         "pstrb[2]", "pstrb[3]"]
reason = "with two beams no register has a writable field in bits 31:16, which hold the fields of beams 2 and 3 in DELAY and SHIFT, so these data bits and their byte strobes are accepted and ignored (Arborg-DBF interface, Two-beam derivative)"

# GENERATED FILES

[[rebuilt]]
committed = "flow/dbf_b2_top/bumps.toml"
built = "build/dbf_b2_top/bumps.toml"

# PORT BUDGETS IN SHIFT
# In shift every port keeps at least its functional budget.

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.36]

# POWER
# Power and drop are taken over the steered run's window, where every section of every beam
# works on live data.

[power]
workload = "test=steered,seed=23"
from_ns = "steered_from_ns"
to_ns = "steered_to_ns"

# Release 3.0's 588 mW for four beams, per beam, for two.
[[goal]]
figure = "power_mw"
max = 294
