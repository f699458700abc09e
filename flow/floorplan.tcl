source flow/load.tcl

# OUTLINE
# The core margin is one value, or four for the west, south, east and north
if {[llength $core_margin] == 1} {
  set core_margin [lrepeat 4 $core_margin]
}
lassign $core_margin margin_west margin_south margin_east margin_north
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_west $margin_south [expr {$die_width - $margin_east}] [expr {$die_height - $margin_north}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers {*}$routing_layers

# MACROS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
foreach {master index x y orient} $macro_places {
  set copies [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $master" *] {get_full_name $cell}]]
  set name [lindex $copies $index]
  set size [[ord::get_db] findMaster $master]
  set width [expr {double([$size getWidth]) / $micron}]
  set height [expr {double([$size getHeight]) / $micron}]
  set x [expr {$core_left + floor(([expr $x] - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + floor(([expr $y] - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# KEEP-OUTS
# Each box in die coordinates loses its rows and gets a placement blockage and
# an obstruction on every listed layer, supply straps included
set tech [[ord::get_db] getTech]
foreach {x_min y_min x_max y_max} $keepouts {
  lassign [lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $micron)}}] x_min y_min x_max y_max
  odb::dbBlockage_create $block $x_min $y_min $x_max $y_max
  foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x_min $y_min $x_max $y_max
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} continue
    set name [$row getName]
    set row_site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set row_y [$box yMin]
    set west_sites [expr {([$box xMin] < $x_min) ? ($x_min - [$box xMin]) / $step : 0}]
    set east_start [expr {[$box xMin] + int(ceil(double($x_max - [$box xMin]) / $step)) * $step}]
    set east_sites [expr {([$box xMax] > $east_start) ? ([$box xMax] - $east_start) / $step : 0}]
    set row_x [$box xMin]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient $direction $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $row_site $east_start $row_y $orient $direction $east_sites $step
    }
  }
}

# BAND LAYER
# Outside its band, the layer above the block's own stays free for the top
if {[info exists band_layer]} {
  lassign $band_extent band_bottom band_top
  foreach {y_min y_max} [list 0 $band_bottom $band_top $die_height] {
    odb::dbObstruction_create $block [$tech findLayer $band_layer] 0 [expr {round($y_min * $micron)}] \
      [expr {round($die_width * $micron)}] [expr {round($y_max * $micron)}]
  }
}

# SPARSE ZONES
# A strip of the given width beside one edge of the copies of a macro, over
# their extent, gets a partial placement blockage at the given density. It
# starts 1 um out from the halo, which holds the end caps of the cut rows.
foreach {master side width density} $sparse_zones {
  set boxes [lmap cell [get_cells -hierarchical -filter "ref_name == $master" *] {[$block findInst [get_full_name $cell]] getBBox}]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set halo [expr {round(([lindex $macro_halo 0] + 1.0) * $micron)}]
  set depth [expr {round($width * $micron)}]
  switch $side {
    east { set zone [odb::dbBlockage_create $block [expr {$x_max + $halo}] $y_min [expr {$x_max + $halo + $depth}] $y_max] }
    west { set zone [odb::dbBlockage_create $block [expr {$x_min - $halo - $depth}] $y_min [expr {$x_min - $halo}] $y_max] }
    north { set zone [odb::dbBlockage_create $block $x_min [expr {$y_max + $halo}] $x_max [expr {$y_max + $halo + $depth}]] }
    south { set zone [odb::dbBlockage_create $block $x_min [expr {$y_min - $halo - $depth}] $x_max [expr {$y_min - $halo}]] }
  }
  $zone setMaxDensity $density
}

# PINS
# Ports wired straight to a partition's pin sit on the given die edge in line
# with that pin, on its layer and with its size
set placed_pins {}
foreach {edge patterns} $aligned_pins {
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    set targets [lmap term [$net getITerms] {expr {[[[$term getInst] getMaster] isBlock] ? $term : [continue]}}]
    if {[llength $targets] != 1} {
      error "port $name reaches [llength $targets] partition pins"
    }
    set term [lindex $targets 0]
    set inst [$term getInst]
    if {[$inst getOrient] ne "R0"} {
      error "partition [$inst getName] is not in R0"
    }
    lassign [$inst getOrigin] origin_x origin_y
    set shape [lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {double($origin_x + ([$shape xMin] + [$shape xMax]) / 2) / $micron}]
    set y [expr {double($origin_y + ([$shape yMin] + [$shape yMax]) / 2) / $micron}]
    switch $edge {
      top { set y $die_height }
      bottom { set y 0 }
      left { set x 0 }
      right { set x $die_width }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary \
      -pin_size [list [expr {double([$shape dx]) / $micron}] [expr {double([$shape dy]) / $micron}]]
    lappend placed_pins $name
  }
}

# ORDERED PINS
# Buses on a north or south edge in the given order from west to east, each
# in ascending bit order, or with the copies of each bit side by side where
# a bus holds several copies of one value. Slots lie on each layer's tracks
# at that layer's pitch, and skip the band of each supply strap pair on that
# layer or above it, whose via stacks land on the lower layers. The ports
# take the west, middle or east end of the slots, in order of position
# whatever their layer.
proc bus_ports {name copies} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 0} {
    set ports [get_ports "$name\\\[*\\\]"]
  }
  set bits {}
  foreach port $ports {
    set port_name [get_full_name $port]
    set index [expr {[regexp {\[(\d+)\]$} $port_name -> bit] ? $bit : 0}]
    lappend bits [list $index $port_name]
  }
  set bits [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  if {$copies == 1} {
    return $bits
  }
  set width [expr {[llength $bits] / $copies}]
  if {$width * $copies != [llength $bits]} {
    error "$name has [llength $bits] bits, not $copies copies"
  }
  set order {}
  for {set bit 0} {$bit < $width} {incr bit} {
    for {set copy 0} {$copy < $copies} {incr copy} {
      lappend order [lindex $bits [expr {$copy * $width + $bit}]]
    }
  }
  return $order
}

set ordered_names {}
foreach {edge layer_pitches align buses} $ordered_pins {
  if {$edge ni {top bottom}} {
    error "ordered pins on edge $edge"
  }
  set names {}
  foreach bus $buses {
    lassign [concat $bus 1] name copies
    lappend names {*}[bus_ports $name $copies]
  }

  # Slots on each layer's tracks at its pitch, from the core's west to east
  set slots {}
  set layer_count [expr {[llength $layer_pitches] / 2}]
  set layer_index 0
  foreach {layer pitch} $layer_pitches {
    set tech_layer [$tech findLayer $layer]
    set tracks [[$block findTrackGrid $tech_layer] getGridX]
    set pitch_dbu [expr {round($pitch * $micron)}]
    set first [expr {[$core xMin] + $layer_index * $pitch_dbu / $layer_count}]
    incr layer_index
    set bands {}
    foreach {strap_layer width spacing strap_pitch offset} $pdn_straps {
      if {[string range $strap_layer 1 end] < [string range $layer 1 end]} continue
      set clearance [expr {[$tech_layer getSpacing] + [$tech_layer getWidth]}]
      for {set centre [expr {$core_left + $offset}]} {$centre < $core_right} {set centre [expr {$centre + $strap_pitch}]} {
        lappend bands [expr {round(($centre - $width / 2) * $micron) - $clearance}] \
          [expr {round(($centre + $width * 1.5 + $spacing) * $micron) + $clearance}]
      }
    }
    set next $first
    foreach x $tracks {
      if {$x < $next || $x > [$core xMax]} continue
      set next [expr {$x + $pitch_dbu}]
      set free 1
      foreach {low high} $bands {
        if {$x > $low && $x < $high} { set free 0 }
      }
      if {$free} {
        lappend slots [list $x $layer [$tech_layer getWidth]]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set spare [expr {[llength $slots] - [llength $names]}]
  if {$spare < 0} {
    error "[llength $names] ordered pins on the $edge edge, [llength $slots] slots"
  }
  set skip [dict get {west 0 middle 2 east 1} $align]
  set skip [expr {$skip == 2 ? $spare / 2 : $skip * $spare}]
  set slots [lrange $slots $skip [expr {$skip + [llength $names] - 1}]]

  set y [expr {$edge eq "top" ? $die_height : 0}]
  foreach name $names slot $slots {
    lassign $slot x layer width
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $micron}] $y] \
      -force_to_die_boundary -pin_size [list [expr {double($width) / $micron}] [expr {2.0 * $width / $micron}]]
  }
  puts [format "ordered pins on the %s edge: %d from %.3f to %.3f um, %d spare slots" $edge [llength $names] \
    [expr {double([lindex $slots 0 0]) / $micron}] [expr {double([lindex $slots end 0]) / $micron}] $spare]
  lappend ordered_names {*}$names
}

# The other ports by edge, in order of precedence. A region may name the
# side of a placed instance, as [instance_edge NAME SIDE] in um.
proc instance_edge {name side} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set box [$inst getBBox]
  set value [dict get [list west [$box xMin] east [$box xMax] south [$box yMin] north [$box yMax]] $side]
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

set assigned [concat $placed_pins $ordered_names]
foreach {region patterns} $pin_regions {
  set region [subst $region]
  puts "pin region $region: $patterns"
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {$name in $assigned} continue
    lappend names $name
  }
  set_io_pin_constraint -region $region -pin_names $names
  lappend assigned {*}$names
}

# PIN SLOTS
# A slot's track is kept out of pin placement and closed to the level's own
# wires on its layer from the south edge inward, so that later steppings
# find it free. The blockage takes the track and its spacing on each side,
# because the router lets a via pad on the next track come closer to a
# blockage than to a wire.
set slot_exclusions {}
if {[info exists pin_slots]} {
  foreach {name layer_name x} $pin_slots {
    set layer [$tech findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set centre [expr {round($x * $micron)}]
    odb::dbObstruction_create $block $layer [expr {$centre - $half_width}] 0 \
      [expr {$centre + $half_width}] [expr {round($pin_slot_depth * $micron)}]
    lappend slot_exclusions -exclude [format "bottom:%.3f-%.3f" [expr {$x - $pin_slot_clearance}] [expr {$x + $pin_slot_clearance}]]
    puts [format "pin slot %s: %s at %.3f um" $name $layer_name $x]
  }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$slot_exclusions

# A partition's slot tracks stay closed to the level's wires from the
# partition's edge down to the given depth, where a later stepping's driver
# sits
if {[info exists partition_pin_slots]} {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $partition_pin_slots $master]} continue
    lassign [$inst getOrigin] origin_x origin_y
    foreach {name layer_name x} [dict get $partition_pin_slots $master] {
      set layer [$tech findLayer $layer_name]
      set half_width [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
      set centre [expr {$origin_x + round($x * $micron)}]
      odb::dbObstruction_create $block $layer [expr {$centre - $half_width}] \
        [expr {$origin_y - round($partition_slot_depth * $micron)}] [expr {$centre + $half_width}] $origin_y
    }
    puts "pin slots below [$inst getName]: [expr {[llength [dict get $partition_pin_slots $master]] / 3}]"
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo end]

save_stage floorplan
