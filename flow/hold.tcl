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

# ECO
# Repair on global routes reads some paths well over their extracted hold
# slack, most of all a long wire from an input port to a hold buffer, and a
# net that timing repair rebuffered can come out over the slew limit once
# extracted. Slew and capacitance are repaired on the extracted wires, and
# the endpoints left under the final hold margin get hold cells of their
# own. The new and changed cells are placed beside the rest, which stay
# where they are, and only their nets are routed again. The scan enable
# net is constant in both modes, so its slew is repaired with the test
# controls free. Sign-off read one such net of fce_order 1% over the limit.
set final_slew_margin 5
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $final_slew_margin
read_sdc $constraints
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst hold slack after routing: %.1f ps, final margin %.1f ps" $worst $final_hold_margin]
if {$worst < $final_hold_margin} {
  hold_held_inputs 1
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $final_hold_margin -setup_margin $hold_setup_margin
  set_dont_use $hold_cells
  hold_held_inputs 0

  # A delay cell goes in beside the pin that needs it and can be left
  # driving a long wire, so the nets that the new delay cells drive are
  # repaired for slew once more, and only those. In release 1.2 an HB1xp67
  # at a lane's south pin drove 125 um to a configuration register in the
  # north band, 340 ps at SS against the limit of 320. Repairing every net
  # again put a 59 ps buffer on the top's scan path from lane 2.
  set delay_nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst]} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        dict set delay_nets [$term getNet] 1
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[dict exists $delay_nets $net] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $final_slew_margin
  read_sdc $constraints
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
set added [lmap inst [$block getInsts] {expr {[dict exists $before $inst] ? [continue] : $inst}}]
set resized {}
dict for {inst master} $before {
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $inst
  }
}
puts "cells added after routing: [llength $added], resized: [llength $resized]"

if {[llength $added] || [llength $resized]} {
  set held {}
  foreach inst [dict keys $before] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $resized} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}
global_route -end_incremental

if {[llength $added] || [llength $resized]} {
  set touched {}
  foreach inst [concat $added $resized] {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets routed again: [llength $touched]"
  detailed_route -output_drc $reports/hold.drc.rpt -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    detailed_route -output_drc $reports/hold.drc.rpt -verbose 1
  }
  puts "router violations: [detailed_route_num_drvs]"
}

save_stage hold
