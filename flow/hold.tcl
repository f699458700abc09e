set clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_wire_rc -clock -layer $clock_layer

# PARASITICS
# The routed block's own, and the port delays again from the registers' mean
# arrival on the extracted tree
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
read_sdc $constraints

# HOLD ECO
# Repair on global routes reads some paths well over their extracted hold
# slack, most of all a long wire from an input port to a hold buffer. The
# endpoints that the routed block leaves under the final margin get hold
# cells of their own, placed beside the rest, which stay where they are.
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst hold slack after routing: %.1f ps, final margin %.1f ps" $worst $final_hold_margin]
if {$worst < $final_hold_margin} {
  set before [$block getInsts]
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $final_hold_margin
  set_dont_use $hold_cells
  set added [lmap inst [$block getInsts] {expr {[lsearch -exact $before $inst] < 0 ? $inst : [continue]}}]
  puts "hold cells added after routing: [llength $added]"

  set held {}
  foreach inst $before {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental

  set touched {}
  foreach inst $added {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets routed again: [llength [lsort -unique $touched]]"
  detailed_route -output_drc $reports/hold.drc.rpt -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    detailed_route -output_drc $reports/hold.drc.rpt -verbose 1
  }
  puts "router violations: [detailed_route_num_drvs]"
}

save_stage hold
