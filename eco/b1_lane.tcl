source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set micron [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
source eco/spares.tcl

# Delay cells between the pin and the EXPAND_ONLY register, if the hold of
# the lane's input needs them. The register is a port register and takes
# the input over a few micrometres of wire.
set b1_lane_delay {HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# NEW PORT
# cfg_expand_only joins the other cfg_* pins on the south edge: the track of
# the pin plan's layers (M3, then M5) in the south pin region nearest their
# middle that has three free tracks on each side, no wire of the lane within
# spacing, and none of the top's wires near any copy of the lane, since the
# top reaches the pin from below on its own layer
set tracks {M3 {9 36} M5 {12 48}}
set spacing 18
lassign [split [lindex [lsearch -inline $pin_regions bottom:*] 0] :] side span
lassign [lmap value [split $span -] {expr {round($value * $micron)}}] region_min region_max
set south_pins {}
set cfg_x {}
set models [dict create]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] > 0} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[string match cfg_* [$term getName]]} {
        lappend cfg_x $x
      }
      lappend south_pins $x
      dict set models [[$box getTechLayer] getName] $box
    }
  }
}
set middle [expr {[::tcl::mathop::+ {*}$cfg_x] / [llength $cfg_x]}]

# Wires and vias of the lane's nets that come near the edge, by layer
set edge_shapes [dict create M3 {} M5 {}]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape yMin] > 100} continue
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {[dict exists $edge_shapes $layer]} {
        dict lappend edge_shapes $layer [list [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]]
      }
    }
  }
}
if {[info exists ::env(TOP_EDGE)]} {
  set file [open $::env(TOP_EDGE)]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line layer low high
    dict lappend edge_shapes $layer [list $low $high]
  }
  close $file
}

set pin_x {}
foreach {layer_name grid} $tracks {
  lassign $grid track_offset track_pitch
  set model [dict get $models $layer_name]
  set half_width [expr {([$model xMax] - [$model xMin]) / 2}]
  for {set x [expr {$track_offset + (($region_min - $track_offset) / $track_pitch + 1) * $track_pitch}]} {$x < $region_max} {incr x $track_pitch} {
    set free 1
    foreach other $south_pins {
      if {abs($other - $x) < 3 * 36 + $track_pitch} {
        set free 0
        break
      }
    }
    foreach range [dict get $edge_shapes $layer_name] {
      lassign $range x_min x_max
      if {$x_min < $x + $half_width && $x_max > $x - $half_width} {
        set free 0
        break
      }
    }
    if {$free && ($pin_x eq "" || abs($x - $middle) < abs($pin_x - $middle))} {
      set pin_x $x
    }
  }
  if {$pin_x ne ""} {
    set pin_layer [$tech findLayer $layer_name]
    break
  }
}
if {$pin_x eq ""} {
  error "no free track on M3 or M5 in the south pin region"
}
set expand_only [new_net cfg_expand_only]
set port [odb::dbBTerm_create $expand_only cfg_expand_only]
$port setIoType INPUT
$port setSigType SIGNAL
set port_pin [odb::dbBPin_create $port]
odb::dbBox_create $port_pin $pin_layer [expr {$pin_x - $half_width}] [$model yMin] [expr {$pin_x + $half_width}] [$model yMax]
$port_pin setPlacementStatus PLACED
puts [format "cfg_expand_only on %s at x %.3f um (cfg_* pins centred at %.3f um)" [$pin_layer getName] [expr {$pin_x / double($micron)}] [expr {$middle / double($micron)}]]

# SINGLE RESULT
# The SINGLE flop loads close_single when close_start is high. Its D input
# is an AND-OR gate in which one input is close_start through an inverter
# whose input, the inverted close_start, also reaches the hold term. That
# input takes close_start & !expand_only_q from a spare AND-OR gate instead.
set single [find_cell u_bank.finish_single_q*]
set gate [[driver [[$single findITerm D] getNet]] getInst]
set inputs [lmap term [$gate getITerms] {expr {[$term isInputSignal] && [$term getSigType] eq "SIGNAL" ? $term : [continue]}}]
set enable_term {}
foreach term $inputs {
  set source [driver [$term getNet]]
  if {$source eq "NULL" || ![string match INV* [[[$source getInst] getMaster] getName]]} continue
  set inverted [[[$source getInst] findITerm A] getNet]
  foreach other $inputs {
    if {$other ne $term && [$other getNet] eq $inverted} {
      lappend enable_term $term
      set close_start [$term getNet]
    }
  }
}
if {[llength $enable_term] != 1} {
  error "the load enable of [$single getName] is not found in [$gate getName] ([[$gate getMaster] getName])"
}
puts "load enable: [$gate getName]/[[$enable_term getMTerm] getName] on [$close_start getName]"

# EXPAND_ONLY REGISTER
# The free spare flop nearest the pin, in a config cluster, already on a
# leaf of the core clock and in a chain, takes the input on D, so that the
# pin loads the top with a flop's input and a few micrometres of wire. Its
# QN, the inverted expand_only_q, which already drives the next scan input,
# gains a spare buffer beside it that drives the 90 um up the lane to the
# SINGLE result's gate.
set delayed $expand_only
set index 0
foreach master $b1_lane_delay {
  set cell [take_spare $master $pin_x 0]
  set next [new_net b1_expand_only_$index]
  connect_spare $cell [list A $delayed Y $next]
  set delayed $next
  incr index
}
set register [take_spare SDFHx1_ASAP7_75t_R $pin_x 0]
connect_spare $register [list D $delayed]
# The spare flop that holds each register of the RTL, for the proof
set file [open $out/registers.txt w]
puts $file "[$register getName] expand_only_q"
close $file
set register_n [[$register findITerm QN] getNet]
lappend changed_nets [$register_n getName]
lassign [centre_of $register] register_x register_y
set register_buffer [take_spare BUFx2_ASAP7_75t_R $register_x $register_y]
set expand_only_n [new_net b1_expand_only_n]
connect_spare $register_buffer [list A $register_n Y $expand_only_n]

# GATING
# close_start & !expand_only_q from the spare AND-OR gate nearest the SINGLE
# result's gate, its second pair of inputs left on the tie-low net
lassign [centre_of $gate] gate_x gate_y
set and_or [take_spare AO22x1_ASAP7_75t_R $gate_x $gate_y]
set gated [new_net b1_close_start]
connect_spare $and_or [list A1 $close_start A2 $expand_only_n Y $gated]
move_pin $enable_term $gated

write_change $out
