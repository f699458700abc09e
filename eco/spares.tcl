# Spare cells for a metal-only change: a spare gate is free while its output
# is open, and a spare flop while its D input sits on its cluster's tie-low
# net. A gate that is taken keeps its place and its dont_touch.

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
