set clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
set reports $out/reports
file mkdir $reports
set_wire_rc -clock -layer $clock_layer
source $::env(ECO_CONES)

# The database escapes brackets that the netlists write plainly
proc plain {name} {
  string map {\\ {}} $name
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [plain [$inst getName]] $inst
}
proc cell {name} {
  global cells
  if {![dict exists $cells $name]} {
    error "no cell $name in the routed lane"
  }
  dict get $cells $name
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc loads {net} {
  lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}

# The patch names each net by the cell pin that drives it: a pin of the
# routed lane, an input port, or a pin of a new cell
set new_nets [dict create]
set new_nets_by_name [dict create]
proc net {reference} {
  global block new_nets new_nets_by_name
  lassign $reference kind first second
  switch $kind {
    pin { return [[[cell $first] findITerm $second] getNet] }
    port { return [[$block findBTerm $first] getNet] }
    new {
      if {![dict exists $new_nets $first]} {
        dict set new_nets $first [odb::dbNet_create $block eco_net_[dict size $new_nets]]
        dict set new_nets_by_name eco_net_[expr {[dict size $new_nets] - 1}] 1
      }
      return [dict get $new_nets $first]
    }
  }
  error "unknown net reference $reference"
}

# FILL
# The fillers leave the rows, so that new cells find free sites, and come
# back once they are placed
remove_fillers
global_route -start_incremental

# NEW CELLS
# Gates are named after the patch, registers keep their RTL names
set added {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco_[string trim $name _]]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [net $reference]
  }
  lappend added $inst
}

# Plain flops become scan flops of the same threshold, as the scan stage
# makes them
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master data peers
  if {![regexp {^DFFHQNx1_ASAP7_75t_(.+)$} $master -> flavor]} {
    error "register $name is a $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavor] $name]
  dict set cells $name $inst
  [$inst findITerm D] connect [net $data]
  [$inst findITerm QN] connect [net [list new $name/QN]]
  lappend added $inst
  lappend new_registers [list $inst $peers]
}

# ENDPOINTS
# Every net that gains or loses a pin is named in touched, and loses its
# wires before detailed routing
set touched {}

# Each changed endpoint takes its new cone ahead of any hold buffers that
# serve it alone, so that they keep serving it
set detached {}
foreach entry $eco_endpoints {
  lassign $entry name pin reference
  set term [[cell $name] findITerm $pin]
  while {1} {
    set net [$term getNet]
    set source [driver $net]
    if {$source eq "NULL" || [llength [$net getBTerms]] || [llength [loads $net]] != 1} break
    if {![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} break
    set term [[$source getInst] findITerm A]
  }
  lappend detached [$term getNet]
  lappend touched [[$term getNet] getName]
  $term disconnect
  $term connect [net $reference]
}
puts "new cells: [llength $added], endpoints: [llength $eco_endpoints]"

# SWEEP
# Gates left driving nothing go, and so do the gates that fed them alone;
# registers and macros stay
set removed {}
proc sweep {net} {
  global removed
  if {[llength [loads $net]] || [llength [$net getBTerms]]} return
  set source [driver $net]
  if {$source eq "NULL"} {
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    return
  }
  set inst [$source getInst]
  if {[$inst isBlock] || [[$inst getMaster] isSequential]} return
  foreach term [$inst getITerms] {
    set other [$term getNet]
    if {$other ne "NULL" && [$term isOutputSignal] && $other ne $net && [llength [loads $other]]} return
  }
  set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] && [$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL" ? [$term getNet] : [continue]}}]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set output [$term getNet]
      $term disconnect
      if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
        odb::dbNet_destroy $output
      }
    }
  }
  lappend removed [plain [$inst getName]]
  odb::dbInst_destroy $inst
  global touched
  lappend touched {*}[lmap input $inputs {$input getName}]
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
foreach net [lsort -unique $detached] {
  sweep $net
}
puts "removed cells: [llength $removed]"

# The sign-off's frozen check names each removed cell
set file [open $out/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

# PLACEMENT
# A new cell starts beside the loads of its output and is drawn a few
# rounds towards its other neighbours, which lines the write-data gates up
# along the metadata SRAMs' data pins. Nets of more than ten pins do not
# draw, so that the shared selects gather no cluster.
set placed [dict create]
proc position {inst} {
  global placed
  if {[dict exists $placed $inst]} {
    return [dict get $placed $inst]
  }
  return [$inst getLocation]
}
proc neighbours {inst} {
  set points {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 10} continue
    set weight [expr {[$term isOutputSignal] ? 3 : 1}]
    foreach other $pins {
      if {[$other getInst] eq $inst} continue
      for {set copy 0} {$copy < $weight} {incr copy} {
        lappend points [position [$other getInst]]
      }
    }
  }
  return $points
}
proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set fixed {}
foreach inst $added {
  foreach point [neighbours $inst] {
    lappend fixed $point
  }
}
set path_centre [centre $fixed]
puts [format "patch centre: %.2f %.2f um" [expr {[lindex $path_centre 0] / double($micron)}] [expr {[lindex $path_centre 1] / double($micron)}]]
foreach inst $added {
  dict set placed $inst $path_centre
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set points [neighbours $inst]
    if {[llength $points]} {
      dict set placed $inst [centre $points]
    }
  }
}
foreach inst $added {
  $inst setLocation {*}[dict get $placed $inst]
  $inst setPlacementStatus PLACED
}

# SHARED NETS
# A net of the routed lane that feeds new gates is taken from its nearest
# buffered copy. Where it feeds more than four, and where a new net feeds
# more than eight, the loads are split into groups of up to eight by place,
# and each group gets a buffer of its own. Synthesis leaves the buffering of
# wide nets to layout, and the existing nets keep their load and slew.
set group_size 8
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set points [lmap term $loads {list {*}[position [$term getInst]] $term}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [split_loads [lrange $sorted $half end] $size]
}
proc nearest_copy {nets point} {
  set best {}
  lassign $point x y
  foreach net $nets {
    lassign [position [[driver $net] getInst]] net_x net_y
    set cost [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost]
    }
  }
  lindex $best 0
}
set buffers 0
proc buffer_groups {nets terms} {
  global block buffer_master group_size placed added touched buffers
  foreach group [split_loads $terms $group_size] {
    set point [centre [lmap term $group {position [$term getInst]}]]
    set copy [nearest_copy $nets $point]
    set buffer [odb::dbInst_create $block $buffer_master eco_buffer_$buffers]
    set output [odb::dbNet_create $block eco_buffer_net_$buffers]
    [$buffer findITerm A] connect $copy
    [$buffer findITerm Y] connect $output
    foreach term $group {
      $term disconnect
      $term connect $output
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    dict set placed $buffer $point
    lappend added $buffer
    lappend touched [$copy getName]
    incr buffers
  }
}

set shared [dict create]
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal] || [dict exists $new_nets_by_name [$net getName]]} continue
    if {[driver $net] eq "NULL"} continue
    dict lappend shared [$net getName] $term
  }
}
dict for {name terms} $shared {
  set net [$block findNet $name]
  set key [plain [[[driver $net] getInst] getName]]/[[[driver $net] getMTerm] getName]
  set nets [list $net]
  if {[dict exists $eco_copies $key]} {
    foreach reference [dict get $eco_copies $key] {
      lappend nets [net $reference]
    }
  }
  if {[llength $terms] > 4} {
    buffer_groups $nets $terms
    continue
  }
  foreach term $terms {
    set copy [nearest_copy $nets [position [$term getInst]]]
    if {$copy ne $net} {
      $term disconnect
      $term connect $copy
      lappend touched [$copy getName]
    }
  }
}
foreach net [dict values $new_nets] {
  set terms [loads $net]
  if {[llength $terms] > $group_size} {
    buffer_groups [list $net] $terms
  }
}
puts "buffers for wide nets: $buffers"

# CLOCK AND SCAN
# A new flop takes the clock leaf of the nearest flop on its clock, the
# scan enable of that flop, and the chain place ahead of it, so that the
# chains keep their ports
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
foreach entry $new_registers {
  lassign $entry inst peers
  set nearest {}
  foreach name $peers {
    set peer [cell $name]
    if {![string match SDFH* [[$peer getMaster] getName]]} continue
    if {$nearest eq "" || [distance $inst $peer] < [distance $inst $nearest]} {
      set nearest $peer
    }
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set scan_input [$nearest findITerm SI]
  lappend touched [[$scan_input getNet] getName]
  [$inst findITerm SI] connect [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  puts "[$inst getName]: clock [[[$inst findITerm CLK] getNet] getName], chain place ahead of [$nearest getName]"
}

# The cells of stepping A are locked while the new ones are legalized
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $placed $inst] start_x start_y
  set moved [expr {max($moved, abs($x - $start_x) + abs($y - $start_y))}]
}
puts [format "largest legalization move of a new cell: %.2f um" [expr {$moved / double($micron)}]]

# ROUTING
# The global routes of the touched nets are redone, and their old wires go,
# so that the router routes them again
global_route -end_incremental
foreach inst $added {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend touched [[$term getNet] getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "touched nets: [llength $touched]"
estimate_parasitics -global_routing
report_summary

detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
if {[detailed_route_num_drvs] > 0} {
  detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
}
puts "router violations: [detailed_route_num_drvs]"

# SLEW AFTER ROUTING
# A new gate whose routed net breaks the slew limit at SS, less a margin,
# takes the next allowed size of its kind, and its nets are routed again.
# Placement's estimate read the net of an AO332x1 of the patch well under
# the limit, and flat timing read it at 321.5 ps against 320 once routed.
set slew_limit 304
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set upsized {}
foreach inst $added {
  set worst 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= $slew_limit} continue
  if {![regexp {^(.+)x([0-9p]+)(f?_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> kind size rest]} continue
  set sizes {1 2 3 4 5 6}
  set stronger ""
  foreach other [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
    set master [$db findMaster ${kind}x$other$rest]
    if {$master eq "NULL"} continue
    set barred [lmap pattern $::env(DONT_USE) {expr {[string match $pattern [$master getName]] ? 1 : [continue]}}]
    if {![llength $barred]} {
      set stronger $master
      break
    }
  }
  if {$stronger eq ""} {
    error "[$inst getName] ([[$inst getMaster] getName]) reads [format %.1f $worst] ps and has no larger size"
  }
  puts [format "%s: %.1f ps at SS, %s for %s" [$inst getName] $worst [[$inst getMaster] getName] [$stronger getName]]
  lappend upsized [list $inst $stronger]
}
if {[llength $upsized]} {
  global_route -start_incremental
  foreach item $upsized {
    lassign $item inst master
    $inst swapMaster $master
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact [lmap item $upsized {lindex $item 0}] $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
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
  foreach item $upsized {
    foreach term [[lindex $item 0] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
  }
  puts "router violations after resizing: [detailed_route_num_drvs]"
}
puts "new gates resized for slew: [llength $upsized]"

# FILL
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_summary 0

# RESULTS
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fillers $out/final.v

# The proof holds the scan enable low and compares no scan output
foreach chain [get_ports scan_out*] {
  odb::dbBTerm_destroy [$block findBTerm [get_full_name $chain]]
}
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/final.proof.v

if {[detailed_route_num_drvs] > 0} {
  error "the route ends with [detailed_route_num_drvs] violations"
}
