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

# The links from a partition's outputs to the port buffers are held out of
# the hold repair where they already meet its margin at every corner.
# Otherwise the repair pads them while it works on other endpoints, which put
# 1,231 needless cells on these links in run R08.
set held_links {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL"} continue
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1 || ![string match port_buffer* [[[lindex $loads 0] getInst] getName]]} continue
    set slack [get_property [get_pins [$term getName]] slack_min]
    if {$slack >= $route_hold_margin} {
      $net setDoNotTouch 1
      lappend held_links $net
    }
  }
}
puts "links held out of hold repair: [llength $held_links]"

hold_held_inputs 1
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_cells
hold_held_inputs 0
foreach net $held_links {
  $net setDoNotTouch 0
}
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
