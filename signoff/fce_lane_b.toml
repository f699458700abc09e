include = "signoff/fce_lane.limits.toml"
design = "designs/fce_lane_b.json"

[files]
synth = "build/fce_lane_b/synth.v"
def = "build/fce_lane_b/final.def"
gds = "build/fce_lane_b/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fce_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_lane.shift.sdc"]

# PORT BUDGETS
# The same as stepping A's, derived in the plan, section Timing budgets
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
reason = "flops are swapped to scan flops and stitched into chains after placement, the two stepping B flops by the ECO"

# FROZEN
# Stepping B is stepping A's routed lane with the SINGLE marking patched in
[frozen]
start = "build/fce_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_bank.finish_single_q*", "u_elim.tile_single_q*",
  "_09107_", "_09117_", "_09127_", "_09136_", "_09146_", "_09155_", "_09164_", "_09173_",
  "_09183_", "_09192_", "_09201_", "_09210_", "_09219_", "_09228_", "_09237_", "_09246_",
  "_09255_", "_09264_", "_09273_", "_09282_", "_09291_", "_09300_", "_09309_", "_09318_",
  "_09327_", "_09336_", "_09345_", "_09354_", "_09363_", "_09372_", "_09381_", "_09390_",
  "_09410_", "_09412_", "_09414_", "_09416_", "_09418_", "_09420_", "_09422_", "_09424_",
  "_09426_", "_09428_", "_09430_", "_09432_", "_09434_", "_09436_", "_09438_", "_09440_",
  "_09442_", "_09444_", "_09446_", "_09448_", "_09450_", "_09452_", "_09454_", "_09456_",
  "_09458_", "_09460_", "_09462_", "_09464_", "_09466_", "_09468_", "_09470_", "_09472_",
]
reason = "the ECO adds the tile result and SINGLE flops as scan flops on existing clock leaves, and removes the 64 metadata write-data gates that its new gates replace; the removed gates are listed from build/fce_lane_b/removed.txt"
