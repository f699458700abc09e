set clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_wire_rc -clock -layer $clock_layer

# GLOBAL ROUTE
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_summary

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup
set before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
puts "hold buffers: [expr {[llength [$block getInsts]] - $before}]"
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route.global.max.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route.global.min.rpt
report_summary

# DETAILED ROUTE
detailed_route -output_drc $reports/route.drc.rpt -verbose 1

# A route that stops with violations left goes on from where it stopped
if {[detailed_route_num_drvs] > 0} {
  detailed_route -output_drc $reports/route.drc.rpt -verbose 1
}
puts "router violations: [detailed_route_num_drvs]"

save_stage route
