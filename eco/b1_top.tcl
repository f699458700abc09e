foreach lef $::env(TOP_LEF) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
source eco/spares.tcl
source $::env(SPARE_PATCH)

# SLOTS
# The top's blockage below each lane's slot that the B1 lane's new pin
# takes comes off, which changes no mask
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm cfg_expand_only]
  if {$term eq "NULL"} continue
  set box [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
  lassign [$inst getOrigin] origin_x origin_y
  set pin_x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set blocked [$obstruction getBBox]
    if {[$blocked getTechLayer] eq [$box getTechLayer] && [$blocked yMax] == $origin_y \
        && [$blocked xMin] < $pin_x && [$blocked xMax] > $pin_x} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != 1} {
    error "the slot below [$inst getName]/cfg_expand_only has $removed blockages, not one"
  }
  puts [format "slot below %s opened at x %.3f um" [$inst getName] [expr {$pin_x / double($micron)}]]
}

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [plain [$inst getName]] $inst
}
proc cell {name} {
  global cells
  if {![dict exists $cells $name]} {
    error "no cell $name in the routed top"
  }
  dict get $cells $name
}

# CLOCK DOMAINS
# A register's clock traced back through buffers, inverters and clock gates
# to its port
proc clock_port {inst} {
  set term [$inst findITerm CLK]
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no clock"
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    set previous [$source getInst]
    switch -glob [[$previous getMaster] getName] {
      ICG* { set term [$previous findITerm CLK] }
      BUF* - INV* - CKINV* { set term [$previous findITerm A] }
      default { error "clock of [$inst getName] comes from [$previous getName]" }
    }
  }
}

# The patch's centre: the cells of the routed top that it reads or rewires
set points {}
foreach entry $spare_patch_cells {
  foreach {pin reference} [lindex $entry 2] {
    if {[lindex $reference 0] eq "pin"} {
      lappend points [centre_of [cell [lindex $reference 1]]]
    }
  }
}
foreach entry $spare_patch_endpoints {
  lappend points [centre_of [cell [lindex $entry 0]]]
}
set centre_x [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
set centre_y [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
puts [format "patch centre: %.2f %.2f um" [expr {$centre_x / double($micron)}] [expr {$centre_y / double($micron)}]]

# NEW REGISTERS
# Each takes the free spare flop of its peers' clock nearest the centre; its
# output net, which already feeds the chain, gains the patch's loads
set register_nets [dict create]
set register_cells [dict create]
set register_data {}
foreach entry $spare_patch_registers {
  lassign $entry name data peers
  set domain [clock_port [cell [lindex $peers 0]]]
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    if {[lsearch -exact $taken_spares $inst] >= 0 || ![spare_free $inst] || [clock_port $inst] ne $domain} continue
    lassign [centre_of $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare flop on $domain for $name"
  }
  lappend taken_spares $best
  dict set register_nets "$name/QN" [[$best findITerm QN] getNet]
  dict set register_cells "$name/QN" $best
  lappend register_data $best $data
  puts "register $name: [$best getName] on $domain"
}
# The spare flop that holds each register of the RTL, for the proof
set file [open $out/registers.txt w]
foreach {flop data} $register_data entry $spare_patch_registers {
  puts $file "[$flop getName] [lindex $entry 0]"
}
close $file

# NETS BY REFERENCE
set patch_nets [dict create]
proc net {reference} {
  global block patch_nets register_nets
  lassign $reference kind first second
  switch $kind {
    pin { return [[[cell $first] findITerm $second] getNet] }
    port { return [[$block findBTerm $first] getNet] }
    new {
      if {![dict exists $register_nets $first]} {
        error "no new register drives $first"
      }
      set net [dict get $register_nets $first]
      lappend ::changed_nets [$net getName]
      return $net
    }
    net {
      if {![dict exists $patch_nets $first]} {
        dict set patch_nets $first [new_net $first]
      }
      return [dict get $patch_nets $first]
    }
  }
  error "unknown net reference $reference"
}

# GATES
# Each mapped gate takes the free spare of its kind nearest the cells that
# it reads: routed cells, new registers, and the spares already taken for
# the patch's gates that drive it, which the patch lists first; a gate that
# reads none of them goes by the patch's centre. A gate that follows its
# drivers keeps the patch's chains of gates together where spares of one
# kind run short by the logic.
set patch_drivers [dict create]
foreach entry $spare_patch_cells {
  lassign $entry name master pins
  set near {}
  foreach {pin reference} $pins {
    switch [lindex $reference 0] {
      pin { lappend near [centre_of [cell [lindex $reference 1]]] }
      new {
        if {[dict exists $register_cells [lindex $reference 1]]} {
          lappend near [centre_of [dict get $register_cells [lindex $reference 1]]]
        }
      }
      net {
        if {$pin ne "Y" && [dict exists $patch_drivers [lindex $reference 1]]} {
          lappend near [centre_of [dict get $patch_drivers [lindex $reference 1]]]
        }
      }
    }
  }
  if {[llength $near]} {
    set x [expr {[::tcl::mathop::+ {*}[lmap point $near {lindex $point 0}]] / [llength $near]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap point $near {lindex $point 1}]] / [llength $near]}]
  } else {
    set x $centre_x
    set y $centre_y
  }
  lassign [take_gate $master $x $y] spare pin_map tie_high
  set connections {}
  foreach {pin reference} $pins {
    lappend connections [expr {$pin_map eq "" ? $pin : [dict get $pin_map $pin]}] [net $reference]
    if {$pin eq "Y" && [lindex $reference 0] eq "net"} {
      dict set patch_drivers [lindex $reference 1] $spare
    }
  }
  foreach pin $tie_high {
    lappend connections $pin [cluster_high $spare]
  }
  connect_spare $spare $connections
}

foreach {flop data} $register_data {
  connect_spare $flop [list D [net $data]]
}

# ENDPOINTS
foreach entry $spare_patch_endpoints {
  lassign $entry name pin reference
  set term [[cell $name] findITerm $pin]
  if {$term eq "NULL"} {
    error "$name has no pin $pin"
  }
  set net [net $reference]
  if {[$term getNet] eq "NULL"} {
    $term connect $net
    lappend changed_nets [$net getName]
  } else {
    move_pin $term $net
  }
  puts "endpoint $name/$pin on [$net getName]"
}

# LONG ENDPOINTS
# Where a gate now drives partition pins of which one lies far from it, each
# of those pins gets the free spare buffer nearest it, chained in order of
# distance from the driver, so that the driver's wire ends at the first
# buffer. A second spare buffer beside each drives only the stub up to the
# pin, whose transition budget a buffer that also drives the chain would
# miss. A spare gate is too weak for a wire of more than about 60 um at SS
# within the slew limit.
set reach [expr {60 * $micron}]
set partition_pins [dict create]
foreach entry $spare_patch_endpoints {
  lassign $entry name pin reference
  set inst [cell $name]
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm $pin]
  set source [driver [$term getNet]]
  lassign [$term getAvgXY] found x y
  lassign [centre_of [$source getInst]] source_x source_y
  set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
  dict lappend partition_pins [[$term getNet] getName] [list $distance $term $x $y]
}
dict for {net_name pins} $partition_pins {
  if {[lindex [lsort -integer -index 0 $pins] end 0] < $reach} continue
  set previous [[lindex $pins 0 1] getNet]
  foreach item [lsort -integer -index 0 $pins] {
    lassign $item distance term x y
    set stub_buffer [take_spare BUFx2_ASAP7_75t_R $x $y]
    lassign [centre_of $stub_buffer] stub_x stub_y
    set buffer [take_spare BUFx2_ASAP7_75t_R $stub_x $stub_y]
    set name [[$term getInst] getName]_[[$term getMTerm] getName]
    set branch [new_net b1_$name]
    connect_spare $buffer [list A $previous Y $branch]
    set stub [new_net b1_${name}_stub]
    connect_spare $stub_buffer [list A $branch Y $stub]
    move_pin $term $stub
    set previous $branch
    lassign [centre_of $stub_buffer] stub_x stub_y
    puts [format "endpoint %s: buffer %s, stub buffer %s %.1f um from the pin" $name [$buffer getName] [$stub_buffer getName] \
      [expr {(abs($x - $stub_x) + abs($y - $stub_y)) / double($micron)}]]
  }
}

# The longest changed nets from driver to load, for the record; a spare
# gate drives about 60 um within the slew limit at SS
set spans {}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match spare_*_lo $name] || [string match spare_*_hi $name]} continue
  set source [driver $net]
  if {$source eq "NULL"} continue
  lassign [$source getAvgXY] found source_x source_y
  set longest 0
  foreach term [$net getITerms] {
    if {$term eq $source} continue
    lassign [$term getAvgXY] found x y
    set longest [expr {max($longest, abs($x - $source_x) + abs($y - $source_y))}]
  }
  lappend spans [list $longest $name [[$source getInst] getName]]
}
foreach item [lrange [lsort -integer -decreasing -index 0 $spans] 0 7] {
  lassign $item longest name source
  puts [format "changed net %s from %s: %.1f um to its farthest load" $name $source [expr {$longest / double($micron)}]]
}

write_change $out
