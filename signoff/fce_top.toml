include = "signoff/fce_top.limits.toml"
design = "design.json"

[files]
synth = "build/fce_top/synth.v"
def = "build/fce_top/final.def"
gds = "build/fce_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_top.shift.sdc"]

# HARDENED PARTITIONS
[[macro]]
name = "fce_lane"
lef = "build/fce_lane/views/fce_lane.lef"
gds = "build/fce_lane/final.gds"
lib = { slow = "build/fce_lane/views/fce_lane.ss.lib", typical = "build/fce_lane/views/fce_lane.tt.lib", fast = "build/fce_lane/views/fce_lane.ff.lib" }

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into chains after placement"
