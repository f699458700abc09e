include = "signoff/fce_order.limits.toml"
design = "designs/fce_order.json"

[files]
synth = "build/fce_order/synth.v"
def = "build/fce_order/final.def"
gds = "build/fce_order/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fce_order.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_order.shift.sdc"]

# PORT BUDGETS
# Derived in the plan, section Timing budgets: the pending-write ports are
# the top's ports behind a port buffer, the rest face a register of the top.
[[timing.port]]
name = "pw_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.59]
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
# The bench runs the rest of the block as RTL, the lanes' SRAMs included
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
reason = "every level declares the test controls; fce_order has no reset synchronizer for test mode to bypass"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains after placement"
