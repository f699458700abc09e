# REGISTERS AND ANCHORS
# Registers that match the patterns, ports named pin:PATTERN and partition
# pins named partition:CELLS/PIN
proc spare_registers {pattern} {
  global block
  set found {}
  foreach item $pattern {
    if {[string match pin:* $item]} {
      foreach term [$block getBTerms] {
        if {[string match [string range $item 4 end] [$term getName]]} {
          lappend found $term
        }
      }
    } elseif {[string match partition:* $item]} {
      lassign [split [string range $item 10 end] /] cells pin
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $cells [$inst getName]] && [$inst findITerm $pin] ne "NULL"} {
          lappend found [$inst findITerm $pin]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    foreach item $pattern {
      if {[string match $item [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The registers (or ports) split into COUNT slices of equal count along the
# longer side of their extent, and the centre of each slice
proc spare_anchors {insts count} {
  set points [lmap inst $insts {
    if {[string match *dbITerm* $inst]} {
      # The wires that fan into a partition's pins crowd the rows right
      # beside them, so such a cluster goes the given distance below
      lassign [$inst getAvgXY] found x y
      list $x [expr {$y - round($::spare_partition_offset * $::micron)}]
    } else {
      set box [$inst getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }]
  
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set anchors {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * [llength $sorted] / $count}]
    set last [expr {($slice + 1) * [llength $sorted] / $count - 1}]
    set part [lrange $sorted $first $last]
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]]] / [llength $part])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]]] / [llength $part])}]
    lappend anchors [list $x $y]
  }
  return $anchors
}

# FREE ROWS
# Boxes that no spare may overlap: macros and partitions with their halo,
# placement blockages of any density, and fixed cells (taps, end caps and
# spares placed before)
proc spare_obstacles {} {
  global block micron macro_halo
  set halo_x [expr {round([lindex $macro_halo 0] * $micron)}]
  set halo_y [expr {round([lindex $macro_halo end] * $micron)}]
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] getType] ne "CORE"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Free spans of each row, {y x_min x_max orient site_width row_x_min},
# around the obstacles that reach into it
proc spare_free_spans {obstacles} {
  global block
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set origin [[$block getCoreArea] yMin]
  set cuts [dict create]
  foreach obstacle $obstacles {
    lassign $obstacle x_min y_min x_max y_max
    for {set k [expr {($y_min - $origin) / $row_height - 1}]} {$origin + $k * $row_height < $y_max} {incr k} {
      dict lappend cuts $k [list $x_min $y_min $x_max $y_max]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set k [expr {($y0 - $origin) / $row_height}]
    set row_cuts {}
    if {[dict exists $cuts $k]} {
      foreach cut [dict get $cuts $k] {
        lassign $cut x_min y_min x_max y_max
        if {$y_max <= $y0 || $y_min >= $y1 || $x_max <= [$box xMin] || $x_min >= [$box xMax]} continue
        lappend row_cuts [list $x_min $x_max]
      }
    }
    set start [$box xMin]
    foreach cut [lsort -integer -index 0 $row_cuts] {
      lassign $cut x_min x_max
      if {$x_min > $start} {
        lappend spans [list $y0 $start $x_min [$row getOrient] [$row getSpacing] [$box xMin]]
      }
      set start [expr {max($start, $x_max)}]
    }
    if {[$box xMax] > $start} {
      lappend spans [list $y0 $start [$box xMax] [$row getOrient] [$row getSpacing] [$box xMin]]
    }
  }
  return $spans
}

# The nearest place to (X, Y) where ROWS rows stacked one on another each
# hold WIDTH, all starting at one site: a list of {y x orient} a row
proc spare_place_rows {spans x y width rows} {
  global block
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set by_row [dict create]
  foreach span $spans {
    dict lappend by_row [lindex $span 0] $span
  }
  set best {}
  set best_cost {}
  dict for {y0 row_spans} $by_row {
    foreach span $row_spans {
      lassign $span row_y x_min x_max orient step origin
      # The start site nearest the anchor that keeps the cluster in this span
      set want [expr {min(max($x - $width / 2, $x_min), $x_max - $width)}]
      if {$want < $x_min} continue
      set start [expr {$origin + int(ceil(double($want - $origin) / $step)) * $step}]
      if {$start + $width > $x_max} continue
      # The rows above must hold the same extent
      set placed [list [list $row_y $start $orient]]
      for {set k 1} {$k < $rows} {incr k} {
        set upper [expr {$row_y + $k * $row_height}]
        set fits 0
        if {[dict exists $by_row $upper]} {
          foreach other [dict get $by_row $upper] {
            lassign $other other_y other_min other_max other_orient
            if {$other_min <= $start && $start + $width <= $other_max} {
              lappend placed [list $upper $start $other_orient]
              set fits 1
              break
            }
          }
        }
        if {!$fits} break
      }
      if {[llength $placed] < $rows} continue
      set cost [expr {abs($start + $width / 2 - $x) + abs($row_y + $rows * $row_height / 2 - $y)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $placed
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no free rows for a spare cluster near ([expr {double($x) / $::micron}], [expr {double($y) / $::micron}])"
  }
  return $best
}

proc spare_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# CLUSTERS
# The cells of one cluster in mix order, split over its rows so that the
# rows come out about equally long
proc spare_cluster {cluster mix x y clock_net scan_enable} {
  global block db spare_rows
  set masters {}
  foreach {name count} $mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare cell $name is not in the libraries"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend masters [list $master $name $n]
    }
  }
  lappend masters [list [$db findMaster TIELOx1_ASAP7_75t_R] TIELOx1_ASAP7_75t_R 0]
  lappend masters [list [$db findMaster TIEHIx1_ASAP7_75t_R] TIEHIx1_ASAP7_75t_R 0]

  set lines [lrepeat $spare_rows {}]
  set lengths [lrepeat $spare_rows 0]
  foreach item [lsort -decreasing -command {apply {{a b} {expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $masters] {
    set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    lset lines $shortest [concat [lindex $lines $shortest] [list $item]]
    lset lengths $shortest [expr {[lindex $lengths $shortest] + [[lindex $item 0] getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$lengths]
  set places [spare_place_rows [spare_free_spans $::spare_blocked] $x $y $width $spare_rows]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [lindex $places 0] first_y first_x
  lappend ::spare_blocked [list $first_x $first_y [expr {$first_x + $width}] [expr {$first_y + $spare_rows * $row_height}]]

  set low [spare_net spare_${cluster}_lo]
  set high [spare_net spare_${cluster}_hi]
  set flops {}
  set cells 0
  set area 0
  foreach line $lines place $places {
    lassign $place row_y cell_x orient
    foreach item $line {
      lassign $item master name n
      set short [lindex [split $name _] 0]
      set inst [odb::dbInst_create $block $master spare_${cluster}_${short}_$n]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      # A spare flop is fixed but not dont_touch, because the clock tree
      # builder stops on a dont_touch flop. It joins the clock and scan
      # enable of the logic beside it, and the chains take it in later.
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $low
        lappend flops $inst
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} continue
        set pin [[$term getMTerm] getName]
        if {$short eq "TIELOx1"} {
          $term connect $low
        } elseif {$short eq "TIEHIx1"} {
          $term connect $high
        } elseif {[$term isInputSignal]} {
          $term connect $low
        }
      }
      # Repair must never resize, move or buffer a spare gate
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return [list $flops $cells $area]
}

# Mix of one cluster line: spare_mix with the line's own extra cells, which
# are numbered on from the mix's cells of the same kind
proc spare_line_mix {line} {
  global spare_mix spare_extra
  set mix $spare_mix
  if {[info exists spare_extra] && [dict exists $spare_extra $line]} {
    dict for {name count} [dict get $spare_extra $line] {
      dict incr mix $name $count
    }
  }
  return $mix
}

set spare_blocked [spare_obstacles]
set spare_anchor_points [dict create]
set spare_flops {}
set spare_cells 0
set spare_area 0
foreach {cluster pattern clock count} $spare_clusters {
  set registers [spare_registers $pattern]
  if {![llength $registers]} {
    error "spare cluster $cluster: no register matches $pattern"
  }
  set clock_term [$block findBTerm $clock]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    error "spare cluster $cluster: no clock net $clock"
  }
  set mix [spare_line_mix $cluster]
  set anchors [spare_anchors $registers $count]
  dict set spare_anchor_points $cluster $anchors
  set index 0
  foreach anchor $anchors {
    lassign $anchor x y
    set name [expr {$count > 1 ? "${cluster}$index" : $cluster}]
    lassign [spare_cluster $name $mix $x $y [$clock_term getNet] $scan_enable] flops cells area
    lappend spare_flops {*}$flops
    incr spare_cells $cells
    set spare_area [expr {$spare_area + $area}]
    puts [format "spare cluster %s (%s, beside %d matches): %d cells at %.2f %.2f" $name $clock [llength $registers] $cells \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    incr index
  }
}
puts [format "spare cells: %d in %d clusters, %d flops, %.2f um2" $spare_cells \
  [::tcl::mathop::+ {*}[lmap {c p k n} $spare_clusters {set n}]] [llength $spare_flops] [expr {$spare_area / double($micron * $micron)}]]

# PLACEMENT REGIONS
# The global stage places every cell again from the start, with the port
# buffers added, and would carry the groups of spare_regions tens of um
# away from their clusters. Each group is held in an inclusive region: the
# extent of its registers as placed here, counting only those within
# spare_region_margin of its anchors. A register placed farther out stays
# free (pass control has flops beside every lane's done and status pins).
# The place stage removes the regions before legalization.
if {[info exists spare_regions]} {
  set margin [expr {round($spare_region_margin * $micron)}]
  foreach group $spare_regions {
    set pattern [lindex [lmap {cluster patterns clock count} $spare_clusters {
      expr {$cluster eq $group ? $patterns : [continue]}
    }] 0]
    if {$pattern eq ""} {
      error "spare region $group: no such line in spare_clusters"
    }
    set anchors [dict get $spare_anchor_points $group]
    set xs [lmap anchor $anchors {lindex $anchor 0}]
    set ys [lmap anchor $anchors {lindex $anchor 1}]
    set window_x_min [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
    set window_y_min [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
    set window_x_max [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
    set window_y_max [expr {[tcl::mathfunc::max {*}$ys] + $margin}]

    set members {}
    set all 0
    foreach inst [spare_registers $pattern] {
      if {![string match *dbInst* $inst]} {
        error "spare region $group: $pattern names ports or pins, not registers"
      }
      incr all
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $window_x_min || $x > $window_x_max || $y < $window_y_min || $y > $window_y_max} continue
      if {![llength $members]} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
      }
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
      lappend members $inst
    }
    if {![llength $members]} {
      error "spare region $group: no register within $spare_region_margin um of its anchors"
    }

    set region [odb::dbRegion_create $block spare_$group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set held [odb::dbGroup_create $region spare_$group]
    foreach inst $members {
      $held addInst $inst
    }
    puts [format "spare region %s: %d of %d registers in %.2f %.2f %.2f %.2f" $group [llength $members] $all \
      [expr {double($x_min) / $micron}] [expr {double($y_min) / $micron}] [expr {double($x_max) / $micron}] [expr {double($y_max) / $micron}]]
  }
}
