source flow/$::env(LEVEL).tcl
foreach lef $::env(ROUTE_LEF) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set_routing_layers {*}$routing_layers
set out $::env(ECO_OUT)

global_route -verbose
detailed_route -output_drc $out/route.drc.rpt -verbose 1
# Pins packed in a spare cluster, with every wire around them fixed, can take
# the router more than one call
for {set call 1} {$call < 3 && [detailed_route_num_drvs] > 0} {incr call} {
  puts "router violations after call $call: [detailed_route_num_drvs]"
  detailed_route -output_drc $out/route.drc.rpt -verbose 1
}
puts "router violations: [detailed_route_num_drvs]"
write_def $out/routed.def
if {[detailed_route_num_drvs] > 0} {
  error "the route ends with [detailed_route_num_drvs] violations"
}
