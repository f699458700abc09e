# The changed nets alone are routed: every other net is special wiring here
source flow/$::env(LEVEL).tcl
foreach lef $::env(ROUTE_LEF) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set_routing_layers {*}$routing_layers
set out $::env(ECO_OUT)

global_route -verbose
detailed_route -output_drc $out/route.drc.rpt -verbose 1
puts "router violations: [detailed_route_num_drvs]"
write_def $out/routed.def
if {[detailed_route_num_drvs] > 0} {
  error "the route ends with [detailed_route_num_drvs] violations"
}
