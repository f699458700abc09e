set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
source flow/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach abstract [lindex [array get ::env PARTITION_LEF] 1] {
  read_lef $abstract
}
read_def $::env(STAGE_INPUT)

# CLUSTERS
# The extent of each cluster's spare_CLUSTER_CELL_N instances
set block [ord::get_db_block]
set extents [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[A-Za-z0-9]+_[0-9]+$} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $extents $cluster]} {
    lassign [dict get $extents $cluster] x_min y_min x_max y_max
    dict set extents $cluster [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
      [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
  } else {
    dict set extents $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $extents] == 0} {
  error "no spare cell in $::env(STAGE_INPUT)"
}

# RINGS
# Drawn afterwards by ImageMagick on a picture 1,200 pixels along the die's
# longer side. A ring clears its cluster by 14 pixels, so that it stays
# visible on the top, where a cluster is only a few pixels high, and the
# picture takes in 20 pixels around the die for the rings of clusters in the
# outer rows.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width_um [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height_um [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set scale [expr {1200.0 / max($width_um, $height_um)}]
set margin 14
set border [expr {20.0 / $scale}]
set marks {}
dict for {cluster extent} $extents {
  lassign $extent x_min y_min x_max y_max
  set x [expr {$scale * ($border + (($x_min + $x_max) / 2.0 - [$die xMin]) / $dbu)}]
  set y [expr {$scale * ($border + $height_um - (($y_min + $y_max) / 2.0 - [$die yMin]) / $dbu)}]
  set radius_x [expr {$scale * ($x_max - $x_min) / 2.0 / $dbu + $margin}]
  set radius_y [expr {$scale * ($y_max - $y_min) / 2.0 / $dbu + $margin}]
  lappend marks [format "ellipse %.1f,%.1f %.1f,%.1f 0,360" $x $y $radius_x $radius_y]
}
puts "spare clusters: [dict size $extents]"
set stream [open $::env(MARKS) w]
puts $stream [join $marks "\n"]
close $stream

# PICTURE
# Cells and macros only, so that the rings stay readable
save_image -area [list -$border -$border [expr {$width_um + $border}] [expr {$height_um + $border}]] \
  -width [expr {round($scale * ($width_um + 2 * $border))}] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  $::env(IMAGE)
