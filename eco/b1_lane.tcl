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
# cfg_expand_only takes the configuration slot nearest the middle of the
# cfg_* pins. The slot's blockage is taken off, which changes no mask, and
# the pin takes the shape of the other south pins on that layer. No wire of
# the lane may lie on the slot, and none of the top's wires near any copy of
# the lane, since the top reaches the pin from below on its own layer.
set cfg_x {}
set models [dict create]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] > 0} continue
      if {[string match cfg_* [$term getName]]} {
        lappend cfg_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      dict set models [[$box getTechLayer] getName] $box
    }
  }
}
set middle [expr {[::tcl::mathop::+ {*}$cfg_x] / [llength $cfg_x]}]
set pin_x ""
foreach {name layer_name x} $pin_slots {
  if {![string match cfg* $name]} continue
  set x [expr {round($x * $micron)}]
  if {$pin_x eq "" || abs($x - $middle) < abs($pin_x - $middle)} {
    lassign [list $name $layer_name $x] slot slot_layer pin_x
  }
}
set pin_layer [$tech findLayer $slot_layer]
set model [dict get $models $slot_layer]
set half_width [expr {([$model xMax] - [$model xMin]) / 2}]

set removed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $pin_layer && [$box yMin] == 0 && [$box xMin] < $pin_x && [$box xMax] > $pin_x} {
    lappend removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength $removed] != 1} {
  error "slot $slot has [llength $removed] blockages, not one"
}
lassign [lindex $removed 0] slot_x_min slot_y_min slot_x_max slot_y_max

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape yMin] >= $slot_y_max} continue
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} continue
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {$slot_layer in $layers && [$shape xMin] < $slot_x_max && [$shape xMax] > $slot_x_min} {
      error "the lane's net [$net getName] lies on slot $slot"
    }
  }
}
if {[info exists ::env(TOP_EDGE)]} {
  set file [open $::env(TOP_EDGE)]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line layer low high
    if {$layer eq $slot_layer && $low < $slot_x_max && $high > $slot_x_min} {
      error "a wire of the top lies on slot $slot below a copy of the lane"
    }
  }
  close $file
}

set expand_only [new_net cfg_expand_only]
set port [odb::dbBTerm_create $expand_only cfg_expand_only]
$port setIoType INPUT
$port setSigType SIGNAL
set port_pin [odb::dbBPin_create $port]
odb::dbBox_create $port_pin $pin_layer [expr {$pin_x - $half_width}] [$model yMin] [expr {$pin_x + $half_width}] [$model yMax]
$port_pin setPlacementStatus PLACED
puts [format "cfg_expand_only on slot %s, %s at x %.3f um (cfg_* pins centred at %.3f um)" $slot [$pin_layer getName] [expr {$pin_x / double($micron)}] [expr {$middle / double($micron)}]]

# SINGLE RESULT
# The SINGLE flop loads close_single when close_start is high. Its D input
# is an AND-OR gate with a load term and a hold term, the hold term taking
# the flop's own output. close_start reaches one term directly and the other
# through an inverter, in either order from one synthesis to the next. The
# load term's input of that pair takes close_start & !expand_only_q from a
# spare AND-OR gate instead.
set single [find_cell u_bank.finish_single_q*]
set gate [[driver [[$single findITerm D] getNet]] getInst]
set inputs [lmap term [$gate getITerms] {expr {[$term isInputSignal] && [$term getSigType] eq "SIGNAL" ? $term : [continue]}}]
proc inverted_from {net} {
  set source [driver $net]
  if {$source eq "NULL" || ![string match INV* [[[$source getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$source getInst] findITerm A] getNet]
}
proc term_group {term} {
  string index [[$term getMTerm] getName] 0
}
set own [[$single findITerm QN] getNet]
set hold_group ""
foreach term $inputs {
  if {[$term getNet] eq $own || [inverted_from [$term getNet]] eq $own} {
    set hold_group [term_group $term]
  }
}
set enable_term {}
foreach term $inputs {
  set inverted [inverted_from [$term getNet]]
  if {$inverted eq ""} continue
  foreach other $inputs {
    if {$other ne $term && [$other getNet] eq $inverted} {
      foreach member [list $term $other] {
        if {[term_group $member] ne $hold_group && $member ni $enable_term} {
          lappend enable_term $member
          set close_start [$member getNet]
        }
      }
    }
  }
}
if {$hold_group eq "" || [llength $enable_term] != 1} {
  error "the load enable of [$single getName] is not found in [$gate getName] ([[$gate getMaster] getName])"
}
puts "load enable: [$gate getName]/[[$enable_term getMTerm] getName] on [$close_start getName]"

# EXPAND_ONLY REGISTER
# The free spare flop nearest the pin, in a config cluster, already on a
# leaf of the core clock and in a chain, takes the input on D, so that the
# pin loads the top with a flop's input and a few micrometres of wire. The
# delay cells go by the flop, and its QN, the inverted expand_only_q, which
# already drives the next scan input, gains the buffer of the flop's own
# cluster, which drives the 90 um up the lane to the SINGLE result's gate.
# Taken by the pin instead, they crossed from one cluster to the other in
# the rows under the south pins, where the held route could not close.
set register [take_spare SDFHx1_ASAP7_75t_R $pin_x 0]
lassign [centre_of $register] register_x register_y
set delayed $expand_only
set index 0
foreach master $b1_lane_delay {
  set cell [take_spare $master $register_x $register_y]
  set next [new_net b1_expand_only_$index]
  connect_spare $cell [list A $delayed Y $next]
  set delayed $next
  incr index
}
connect_spare $register [list D $delayed]
# The spare flop that holds each register of the RTL, for the proof
set file [open $out/registers.txt w]
puts $file "[$register getName] expand_only_q"
close $file
set register_n [[$register findITerm QN] getNet]
lappend changed_nets [$register_n getName]
regexp {^(spare_.+_)[A-Za-z0-9]+_[0-9]+$} [$register getName] -> cluster
set own_buffer [lsearch -inline -glob [lmap inst [$block getInsts] {expr {[string match ${cluster}BUFx2* [$inst getName]] && [spare_free $inst] ? $inst : [continue]}}] *]
if {$own_buffer ne ""} {
  lassign [centre_of $own_buffer] buffer_x buffer_y
} else {
  lassign [list $register_x $register_y] buffer_x buffer_y
}
set register_buffer [take_spare BUFx2_ASAP7_75t_R $buffer_x $buffer_y]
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
