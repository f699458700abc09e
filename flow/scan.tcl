source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# An unread flop output gets a net of its own, named plainly for the DEF
proc output_net {inst pin} {
  global block
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_net_[$inst getId]]
    $term connect $net
  }
  return $net
}

proc add_buffer {name master input output x y} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A cell whose outputs drive nothing goes, and so do the drivers that fed it alone
proc remove_unread {inst} {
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
    if {[llength [$net getBTerms]]} continue
    set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
    if {[llength $drivers] == [llength [$net getITerms]]} {
      foreach driver $drivers {
        remove_unread $driver
      }
    }
  }
}

# SCAN FLOPS
# Plain flops become SDFHx1 of the same threshold under the same name. Only
# the enable is joined here, the chains are stitched once the flops have a place.
set scan_enable [port_net scan_en]
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(.+)$} $master -> flavor]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} continue
  set pins [lmap term [$inst getITerms] {list [[$term getMTerm] getName] [$term getNet]}]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavor] $name]
  foreach pin $pins {
    lassign $pin pin net
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  lappend scan_flops $inst
}
puts "scan flops: [llength $scan_flops]"

# FIRST PLACEMENT
global_placement -density $place_density

# SPARE CELLS
# Placed beside the logic that they serve, their flops chained with the rest
source flow/spares.tcl
lappend scan_flops {*}$spare_flops

# CLOCK DOMAINS
# A flop's clock is traced back through clock gates and buffers to its port
proc clock_port {inst} {
  set term [$inst findITerm CLK]
  while {1} {
    set net [$term getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    set driver [lindex $drivers 0]
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      ICG* { set term [$cell findITerm CLK] }
      BUF* - INV* { set term [$cell findITerm A] }
      default { error "clock of [$inst getName] comes from [$cell getName]" }
    }
  }
}

set domains [dict create]
foreach inst $scan_flops {
  dict lappend domains [clock_port $inst] $inst
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "no chains for the [llength [dict get $domains $clock]] flops on $clock"
  }
}

# CHAINS
# Within a clock, flops are taken in a serpentine through bands of the core,
# so that each chain is one compact stretch of it, and cut into chains of
# equal length
set band [expr {round(10.0 * $micron)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {clock chains} $scan_chains {
  set ordered {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $item 2}]
  set length [expr {int(ceil(double([llength $ordered]) / [llength $chains]))}]

  foreach chain $chains {
    set position [lsearch $chains $chain]
    set flops [lrange $ordered [expr {$position * $length}] [expr {($position + 1) * $length - 1}]]

    # A chain ends at whichever of its two ends lies nearer its scan output,
    # since the output's path to the parent is timed in the functional mode
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [$port getFirstPinLocation] found port_x port_y
    lassign [[lindex $flops 0] getLocation] first_x first_y
    lassign [[lindex $flops end] getLocation] last_x last_y
    if {abs($first_x - $port_x) + abs($first_y - $port_y) < abs($last_x - $port_x) + abs($last_y - $port_y)} {
      set flops [lreverse $flops]
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }

    # The scan output is tied low in the RTL until the chain takes it over
    set scan_out [port_net "scan_out\[$chain\]"]
    foreach term [$scan_out getITerms] {
      if {[$term isOutputSignal]} {
        $term disconnect
        remove_unread [$term getInst]
      }
    }
    lassign [[lindex $flops end] getLocation] x y
    add_buffer scan_out_buffer_$chain $buffer_master $previous $scan_out $x $y
    puts "chain $chain ($clock): [llength $flops] flops"
  }
}

# SCAN ENABLE TREE
# Loads are split in halves along the longer side until a group fits one
# buffer, and each level of buffers is grouped again up to the port
set tree_fanout 24
set tree_master [$db findMaster BUFx4_ASAP7_75t_R]
set loads [lmap term [$scan_enable getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]

proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set points [lmap term $loads {list {*}[$term getAvgXY] $term}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 3}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_loads [lrange $sorted $half end] $fanout]
}

set depth 0
while {[llength $loads] > $tree_fanout} {
  set inputs {}
  set index 0
  foreach group [split_loads $loads $tree_fanout] {
    set net [odb::dbNet_create $block scan_en_tree_${depth}_$index]
    set sum_x 0
    set sum_y 0
    foreach term $group {
      lassign [$term getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      $term disconnect
      $term connect $net
    }
    set count [llength $group]
    set buffer [add_buffer scan_en_buffer_${depth}_$index $tree_master $scan_enable $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend inputs [$buffer findITerm A]
    incr index
  }
  set loads $inputs
  incr depth
}
puts "scan enable tree: $depth levels"
global_connect

save_stage scan
