include = "signoff/fce_lane.limits.toml"
design = "designs/fce_lane.json"

[files]
synth = "build/fce_lane/synth.v"
def = "build/fce_lane/final.def"
gds = "build/fce_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fce_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_lane.shift.sdc"]

# PORT BUDGETS
# Derived in the plan, section Timing budgets: the color-cache ports are the
# top's ports behind a port buffer, the rest face a register of the top.
[[timing.port]]
name = "cc_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "every level declares the test controls; the lane has no reset synchronizer for test mode to bypass"

[[allow]]
what = "constant_output"
names = ["cc_wb_data"]
reason = "bit 2 of every rewritten sample index is 0 by the rewrite rule, so those 32 bits of the write-back data are tied low"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"
