include = "signoff/fce_top.limits.toml"
design = "designs/fce_top_b1.json"

[files]
synth = "build/fce_top_b1/synth.v"
def = "build/fce_top_b1/final.def"
gds = "build/fce_top_b1/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_top.shift.sdc"]

# HARDENED PARTITIONS
# Stepping B1's lane, with its own sign-off run; fce_order is stepping A's
[[macro]]
name = "fce_lane"
lef = "build/fce_lane_b1/views/fce_lane.lef"
gds = "build/fce_lane_b1/final.gds"
lib = { slow = "build/fce_lane_b1/views/fce_lane.ss.lib", typical = "build/fce_lane_b1/views/fce_lane.tt.lib", fast = "build/fce_lane_b1/views/fce_lane.ff.lib" }
report = "build/signoff/fce_lane_b1/report.json"

[[macro]]
name = "fce_order"
lef = "build/fce_order/views/fce_order.lef"
gds = "build/fce_order/final.gds"
lib = { slow = "build/fce_order/views/fce_order.ss.lib", typical = "build/fce_order/views/fce_order.tt.lib", fast = "build/fce_order/views/fce_order.ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every AHB-Lite access is taken as a word access, and SEQ, NONSEQ and BUSY differ only in HTRANS[1], as the interface note states"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into chains after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_pass.snapshot_request", "u_pass.start_ack", "u_registers.snapshot_ack", "u_registers.start_request"]
reason = "four-phase START and snapshot handshakes, each level through two flops of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_stage"]
modes = ["func"]
reason = "the core's first reset stage clears the fabric's core-in-reset synchronizer, whose release is synchronized to fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_pass.u_snapshot.data_out"]
to = ["u_registers.active_target", "u_registers.error_bits", "u_registers.start_state", "u_registers.status_running", "u_registers.u_counters.data_out"]
reason = "the status snapshot is held in the core and taken on fabric_clk when the synchronized snapshot request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_held.data_out"]
to = ["u_pass.cfg_target", "u_pass.u_descriptor.data_out"]
reason = "the descriptor is held by the CTRL write and taken on core_clk when the synchronized START request rises"

[[crossing]]
scheme = "qualified"
from = ["spare_registers3_SDFHx1_0"]
to = ["spare_pass_SDFHx1_0"]
reason = "stepping B1's EXPAND_ONLY bit of the held descriptor, in the spare flop spare_registers3_SDFHx1_0 by the register bank, is taken by the spare flop spare_pass_SDFHx1_0 by the pass control when the synchronized START request rises, as the rest of the descriptor"

# FROZEN
# Stepping B1's top is stepping B's routed top, whose DEF equals stepping
# A's, with the EXPAND_ONLY registers, read-back, version field and lane
# input made from spare cells and wires alone.
[frozen]
start = "build/fce_top_b/final.def"
keep = ["base_layers", "outline", "clock_tree", "ports", "pins", "pin_order"]
reason = "the metal-only change rewires spare cells and their nets alone"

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

# The nets that the change touches (build/fce_top_b1/changed.txt): on
# release 1.3's top each lane's cluster drives the stub of its new pin from
# a second buffer, so the change touches 114 nets where release 1.2's
# touched 110
[[goal]]
figure = "nets_rerouted"
max = 114
