include = "signoff/fce_lane.limits.toml"
design = "designs/fce_lane_b1.json"

[files]
synth = "build/fce_lane_b1/synth.v"
def = "build/fce_lane_b1/final.def"
gds = "build/fce_lane_b1/final.gds"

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
# Stepping B1 is stepping B's routed lane with the EXPAND_ONLY gating made
# from spare cells and wires alone. The base layers, the outline and the
# clock tree are stepping B's; the one new pin, cfg_expand_only, takes the
# reserved slot cfg2 among the south pins.
[frozen]
start = "build/fce_lane_b/final.def"
keep = ["base_layers", "outline", "clock_tree", "pins", "pin_order"]
except = ["cfg_expand_only", "cfg_color_base[7]"]
reason = "the metal-only change adds the lane's cfg_expand_only pin, which the top drives from the descriptor; it takes the reserved slot cfg2 between rst_n and cfg_color_base[7] on the south edge, so cfg_color_base[7] follows it in the edge's order, in its own place"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change touches ten nets: the new input; the two delay cells' outputs
# ahead of the EXPAND_ONLY register; that register's QN, which also drives
# the next scan input; the buffer's output up the lane; the close_start net
# that the spare AND-OR gate also reads; that gate's output, which replaces
# it at the SINGLE result's gate; and the tie nets of the three clusters
# whose spares leave them (build/fce_lane_b1/changed.txt)
[[goal]]
figure = "nets_rerouted"
max = 10
