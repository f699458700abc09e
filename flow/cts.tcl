source flow/load.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set fast [lindex $corners end]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# SRAM CLOCKS
# The tree is built for the registers alone
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set term [$inst findITerm clk]
  lappend sram_pins $term
  $term disconnect
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew

# A clock port left driving registers itself gets a buffer
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set sinks [lmap term [$net getITerms] {expr {[[$term getInst] isBlock] || [[[$term getInst] getMaster] getName] ni $clock_buffers ? $term : [continue]}}]
    if {[llength $sinks]} {
      insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer
      puts "clock [get_full_name $clock]: buffer for [llength $sinks] sinks"
    }
  }
}
estimate_parasitics -placement

# The arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# A tree buffer is a candidate for an SRAM when only buffers lie between it
# and the clock port
proc ungated {inst} {
  global clock_buffers
  set ports {}
  foreach clock [all_clocks] {
    lappend ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
  }
  while {[[$inst getMaster] getName] in $clock_buffers} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] in $ports}]
    }
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
    set inst [lindex $drivers 0]
  }
  return 0
}

# SCAN CHAINS
# The chains are stitched again on the tree: each clock's scan flops are
# taken leaf by leaf, the leaves and the flops of a leaf in a serpentine
# through bands of the core, and cut into the level's chains of equal
# length. Most neighbours in a chain then hang on one leaf buffer, and
# their shift paths need no hold padding.
proc clock_source {inst} {
  set term [$inst findITerm CLK]
  while {1} {
    set net [$term getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}] 0]
    switch -glob [[$driver getMaster] getName] {
      ICG* { set term [$driver findITerm CLK] }
      default { set term [$driver findITerm A] }
    }
  }
}

# A cell whose outputs drive nothing goes, and so do the cells that fed it
# alone; registers stay
proc remove_unread {inst} {
  if {[[$inst getMaster] isSequential]} return
  set inputs {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"} continue
    if {[$term isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
    if {![llength [$net getBTerms]] && [llength $drivers] == [llength [$net getITerms]]} {
      foreach driver $drivers {
        remove_unread $driver
      }
    }
  }
}

# The pin that takes a chain's last flop: the first of the buffers before the
# scan output, or the port itself. The walk stops at a buffer or inverter
# that also drives other loads, since rewiring its input would change the
# logic it shares with the chain's last flop.
proc chain_output {chain} {
  global block
  set sink [$block findBTerm "scan_out\[$chain\]"]
  while {1} {
    set net [$sink getNet]
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
    set driver [lindex $drivers 0]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $sink
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      return $sink
    }
    set sink [$driver findITerm A]
  }
}

# Items {x y item} in a serpentine through bands of the core
proc serpentine {points} {
  global micron
  set band [expr {round(10.0 * $micron)}]
  set keyed [lmap point $points {
    lassign $point x y item
    set row [expr {int($y) / $band}]
    list $row [expr {$row % 2 ? -$x : $x}] $item
  }]
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

set groups [dict create]
set old_drivers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm SI]
  foreach term [[$input getNet] getITerms] {
    if {[$term isOutputSignal]} {
      lappend old_drivers [[$term getInst] getName]
    }
  }
  $input disconnect
  dict lappend groups [list [clock_source $inst] [[$inst findITerm CLK] getNet]] $inst
}

dict for {clock chains} $scan_chains {
  set leaves {}
  dict for {key flops} $groups {
    lassign $key source leaf
    if {$source ne $clock} continue
    set x 0.0
    set y 0.0
    foreach inst $flops {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x / double([llength $flops])}]
      set y [expr {$y + $inst_y / double([llength $flops])}]
    }
    lappend leaves [list $x $y $flops]
  }
  set ordered {}
  foreach flops [serpentine $leaves] {
    lappend ordered {*}[serpentine [lmap inst $flops {list {*}[$inst getLocation] $inst}]]
  }
  set length [expr {int(ceil(double([llength $ordered]) / [llength $chains]))}]
  foreach chain $chains {
    set position [lsearch $chains $chain]
    set flops [lrange $ordered [expr {$position * $length}] [expr {($position + 1) * $length - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set output [chain_output $chain]
    $output disconnect
    $output connect $previous
    puts "chain $chain ($clock): [llength $flops] flops on [llength [lsort -unique [lmap inst $flops {[$inst findITerm CLK] getNet}]]] leaves"
  }
}
foreach name [lsort -unique $old_drivers] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    remove_unread $inst
  }
}
estimate_parasitics -placement

# From here port delays count from the registers' mean arrival
set clock_tree_built 1
if {[llength $sram_pins]} {
  set registers [mean_clock_arrival core_clk $fast]
  set target [expr {$registers - $sram_clock_lead}]
  set nodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers || ![ungated $inst]} continue
    lappend nodes [list $inst [clock_arrival [get_pins [$inst getName]/Y] $fast]]
  }
  # Each SRAM gets a buffer of its own outside its halo, beside the clock pin,
  # which keeps the pin's load off the register tree. The buffer takes the
  # node nearest its aim, a micron of wire costing as much as 0.2 ps off the
  # aim, and the aim moves by what the buffer and wires add, until the pin
  # is within 5 ps of the target.
  proc nearest_node {nodes aim x y} {
    global micron
    set best {}
    foreach node $nodes {
      lassign $node inst arrival
      lassign [$inst getLocation] node_x node_y
      set distance [expr {double(abs($node_x - $x) + abs($node_y - $y)) / $micron}]
      set cost [expr {abs($arrival - $aim) + 0.2 * $distance}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $inst $cost]
      }
    }
    return [[[lindex $best 0] findITerm Y] getNet]
  }
  set tap_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set reach [expr {round(([lindex $macro_halo 0] + 1.0) * $micron)}]
  foreach term $sram_pins {
    set sram [$term getInst]
    set index [lsearch $sram_pins $term]
    lassign [$term getAvgXY] found x y
    set box [$sram getBBox]
    set x [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $reach : [$box xMin] - $reach - [$tap_master getWidth]}]
    set tap [odb::dbInst_create $block $tap_master sram_clock_buffer_$index]
    set tap_net [odb::dbNet_create $block sram_clock_$index]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $term connect $tap_net
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set input [$tap findITerm A]
    set pin [get_pins [$sram getName]/clk]
    set aim $target
    set kept {}
    for {set round 0} {$round < 6} {incr round} {
      set net [nearest_node $nodes $aim $x $y]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      estimate_parasitics -placement
      set miss [expr {[clock_arrival $pin $fast] - $target}]
      if {$kept eq "" || abs($miss) < abs([lindex $kept 1])} {
        set kept [list $net $miss]
      }
      if {abs($miss) <= 5} break
      set aim [expr {$aim - $miss}]
    }
    $input disconnect
    $input connect [lindex $kept 0]
    set_dont_touch [get_cells [$tap getName]]
  }
  global_connect
  estimate_parasitics -placement
  puts [format "registers at %.1f ps (%s), SRAM target %.1f ps" $registers $fast $target]
  foreach term $sram_pins {
    set pin [get_pins [[$term getInst] getName]/clk]
    set tap [lindex [lmap other [[$term getNet] getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}] 0]
    puts [format "%s: %s, from %s" [get_full_name $pin] \
      [join [lmap corner $corners {format "%.1f ps (%s)" [clock_arrival $pin $corner] $corner}] ", "] \
      [[[$tap findITerm A] getNet] getName]]
  }
}

# CONSTRAINTS
read_sdc $constraints
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design
repair_timing -setup
set before [llength [$block getInsts]]
hold_held_inputs 1
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
set_dont_use $hold_cells
hold_held_inputs 0
puts "hold buffers: [expr {[llength [$block getInsts]] - $before}]"
global_connect

detailed_placement
check_placement -verbose

# REPORTS
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts.max.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts.min.rpt
report_clock_latency
report_clock_skew
report_summary

save_stage cts
