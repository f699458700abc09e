proc plain {name} {
  string map {\\ {}} $name
}

proc find_cell {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern"
  }
  lindex $found 0
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getSigType] eq "SIGNAL"} {
      return $term
    }
  }
  error "[$inst getName] has no output"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_free {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    return 0
  }
  if {[[$inst getMaster] isSequential]} {
    return [string match spare_*_lo [[[$inst findITerm D] getNet] getName]]
  }
  if {[string match TIE* $master]} {
    return 0
  }
  expr {[[output_term $inst] getNet] eq "NULL"}
}

# The free spare of the given master nearest a point
proc take_spare {master x y} {
  global block taken_spares
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {[lsearch -exact $taken_spares $inst] >= 0 || ![spare_free $inst]} continue
    lassign [centre_of $inst] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master"
  }
  lappend taken_spares $best
  puts [format "spare %s (%s) taken %.2f um from the point wanted" [$best getName] $master [expr {$best_distance / double($::micron)}]]
  return $best
}

# The free spare nearest a point that computes a gate of the given kind: the
# kind itself, or an AND-OR-INVERT spare with one input of each pair held,
# AOI22 with A2 and B2 on its cluster's tie-high net as a NOR2, OAI22 with
# them left on the tie-low net as a NAND2. The substitute is taken when it
# lies over 10 um nearer, since it is the larger cell. Returns the spare,
# the map from the kind's pins to the spare's, and the pins to connect to
# the cluster's tie-high net.
array set gate_substitutes {
  NOR2x1_ASAP7_75t_R {AOI22x1_ASAP7_75t_R {A A1 B B1 Y Y} {A2 B2}}
  NAND2x1_ASAP7_75t_R {OAI22x1_ASAP7_75t_R {A A1 B B1 Y Y} {}}
}
proc nearest_free {master x y} {
  global block taken_spares
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {[lsearch -exact $taken_spares $inst] >= 0 || ![spare_free $inst]} continue
    lassign [centre_of $inst] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  list $best $best_distance
}

proc take_gate {master x y} {
  global block taken_spares gate_substitutes
  lassign [nearest_free $master $x $y] best best_distance
  set pin_map {}
  set tie_high {}
  if {[info exists gate_substitutes($master)]} {
    lassign $gate_substitutes($master) substitute substitute_map substitute_high
    lassign [nearest_free $substitute $x $y] other other_distance
    if {$other ne "" && ($best eq "" || $other_distance + 10 * $::micron < $best_distance)} {
      set best $other
      set best_distance $other_distance
      set pin_map $substitute_map
      set tie_high $substitute_high
    }
  }
  if {$best eq ""} {
    error "no free spare $master"
  }
  lappend taken_spares $best
  puts [format "spare %s (%s) taken %.2f um from the point wanted%s" [$best getName] $master \
    [expr {$best_distance / double($::micron)}] [expr {$pin_map eq "" ? "" : " in place of the kind"}]]
  list $best $pin_map $tie_high
}

# A spare's cluster tie-high net, from the spare's name
proc cluster_high {inst} {
  global block
  if {![regexp {^spare_(.+)_[A-Za-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} {
    error "[$inst getName] names no cluster"
  }
  set net [$block findNet spare_${cluster}_hi]
  if {$net eq "NULL"} {
    error "no tie-high net spare_${cluster}_hi"
  }
  return $net
}

# Pins given as {PIN NET ...}; each pin leaves its tie net first. Every net
# that a pin leaves or joins is a changed net.
proc connect_spare {inst pins} {
  global changed_nets
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
      lappend changed_nets [$old getName]
      set held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $term disconnect
      $old setDoNotTouch $held
    }
    $term connect $net
    lappend changed_nets [$net getName]
  }
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

proc new_net {name} {
  global block changed_nets
  set net [odb::dbNet_create $block $name]
  lappend changed_nets $name
  return $net
}

# A pin moved from one net to another
proc move_pin {term net} {
  global changed_nets
  set old [$term getNet]
  lappend changed_nets [$old getName]
  $term disconnect
  $term connect $net
  lappend changed_nets [$net getName]
}

# The changed nets lose their wires, the list goes to the router's session,
# and the database and DEF are written with the held wires in place
proc write_change {out} {
  global block changed_nets
  set changed_nets [lsort -unique $changed_nets]
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set file [open $out/changed.txt w]
  puts $file [join $changed_nets \n]
  close $file
  write_def $out/edit.def
  puts "changed nets: [llength $changed_nets]"
}

set taken_spares {}
set changed_nets {}
