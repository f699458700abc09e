set constraints constraints/$::env(LEVEL).views.sdc
set clock_tree_built 1
source flow/load.tcl

set views $build/views
file mkdir $views
set corner [string tolower $::env(CORNER)]

# PARASITICS
# The routed block is extracted in each session, so that the view carries
# the delays of its real wires and clock tree
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

# TIMING VIEW
# One corner is loaded a session, so that each view keeps its own
# clock-to-output delays
write_timing_model -library_name ${level}_$corner $views/$level.$corner.lib

# INPUT TRANSITION BUDGETS
# Every input pin of the view carries as its max transition the budget that
# the block was closed with at this corner, the functional constraints'
# driver and class wire, so that the top's repair and checks hold it
set port_drivers 1
read_sdc constraints/$level.func.sdc
set budgets [dict create]
foreach port [all_inputs] {
  dict set budgets [get_full_name $port] [get_property $port slew_max]
}
set file [open $views/$level.$corner.lib]
set lines [split [read $file] "\n"]
close $file
set text {}
set pin ""
set patched 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin [expr {[dict exists $budgets $name] ? $name : ""}]
  }
  if {$pin ne "" && [regexp {^(\s*)max_transition : ([0-9.]+);} $line -> indent limit]} {
    set line [format "%smax_transition : %.2f;" $indent [expr {min($limit, [dict get $budgets $pin])}]]
    dict unset budgets $pin
    set pin ""
    incr patched
  }
  lappend text $line
}
if {[dict size $budgets]} {
  error "the view gives no max transition for [dict size $budgets] inputs, such as [lindex [dict keys $budgets] 0]"
}
set file [open $views/$level.$corner.lib w]
puts -nonewline $file [join $text "\n"]
close $file
puts "input transition budgets: $patched pins"

# ABSTRACT
# Every routing layer of the block is closed to the top, pins and supply
# straps excepted
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# A layer that the block routes in a band alone is closed over that band, so
# that the top's wires and straps cross the rest
if {$corner eq "ss" && [info exists band_layer]} {
  lassign $band_extent band_bottom band_top
  set file [open $views/$level.lef]
  set text [read $file]
  close $file
  set obstructions [string first "\n  OBS" $text]
  set band [format "RECT 0 %.3f %.3f %.3f ;" $band_bottom $die_width $band_top]
  set head [string range $text 0 $obstructions]
  set tail [string range $text [expr {$obstructions + 1}] end]
  if {![regsub "(\n *LAYER $band_layer ;\n)(?: *RECT\[^\n\]*\n)+" $tail "\\1     $band\n" tail]} {
    error "the abstract closes no $band_layer"
  }
  set file [open $views/$level.lef w]
  puts -nonewline $file $head$tail
  close $file
}

# SUPPLY PIN PIECES
# Each supply strap is given as pieces of 5.4 um, the pitch of the top's
# straps that cross it, so that the top's drop analysis takes the block's
# current at every crossing, as the block's rails draw it, and not at one node
# in the middle of each strap
set supply_pin_piece 5.4
if {$corner eq "ss"} {
  set file [open $views/$level.lef]
  set lines [split [read $file] "\n"]
  close $file
  set net ""
  set pieces 0
  set text {}
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} { set net $name }
    if {[regexp {^  END } $line]} { set net "" }
    if {$net ni {VDD VSS} || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend text $line
      continue
    }
    set along [expr {$y1 - $y0 > $x1 - $x0 ? "y" : "x"}]
    if {$along eq "y"} { lassign [list $y0 $y1] low high } else { lassign [list $x0 $x1] low high }
    if {$high - $low <= 2 * $supply_pin_piece} {
      lappend text $line
      continue
    }
    set cut [expr {(floor($low / $supply_pin_piece) + 1) * $supply_pin_piece}]
    while {$low < $high} {
      set end [expr {min($cut, $high)}]
      if {$along eq "y"} {
        lappend text [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x0 $low $x1 $end]
      } else {
        lappend text [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $low $y0 $end $y1]
      }
      set low $end
      set cut [expr {$cut + $supply_pin_piece}]
      incr pieces
    }
  }
  if {$pieces == 0} {
    error "the abstract has no supply strap to cut"
  }
  puts "supply pin pieces: $pieces"
  set file [open $views/$level.lef w]
  puts -nonewline $file [join $text "\n"]
  close $file
}
