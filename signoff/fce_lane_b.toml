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
  "_09164_", "_09174_", "_09184_", "_09193_", "_09203_", "_09212_", "_09221_", "_09230_",
  "_09240_", "_09249_", "_09258_", "_09267_", "_09276_", "_09285_", "_09294_", "_09303_",
  "_09312_", "_09321_", "_09330_", "_09339_", "_09348_", "_09357_", "_09366_", "_09375_",
  "_09384_", "_09393_", "_09402_", "_09411_", "_09420_", "_09429_", "_09438_", "_09447_",
  "_09465_", "_09467_", "_09469_", "_09471_", "_09473_", "_09475_", "_09477_", "_09479_",
  "_09481_", "_09483_", "_09485_", "_09487_", "_09489_", "_09491_", "_09493_", "_09495_",
  "_09497_", "_09499_", "_09501_", "_09503_", "_09505_", "_09507_", "_09509_", "_09511_",
  "_09513_", "_09515_", "_09517_", "_09519_", "_09521_", "_09523_", "_09525_", "_09527_",
]
reason = "the ECO adds the tile result and SINGLE flops as scan flops on existing clock leaves, and removes the 64 metadata write-data gates that its new gates replace; the removed gates are listed from build/fce_lane_b/removed.txt"
