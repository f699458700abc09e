set platform $::env(FLOW_HOME)/platforms/asap7
set level fce_lane
source flow/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(STAGE_INPUT)

# STEPPING A'S CELLS
# Names from the COMPONENTS section of stepping A's DEF
set base [dict create]
set stream [open $::env(BASE_DEF)]
set inside 0
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
  if {[string match "END COMPONENTS*" $line]} { break }
  if {$inside && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} { dict set base $name 1 }
}
close $stream
if {[dict size $base] == 0} {
  error "no components in $::env(BASE_DEF)"
}

# RINGS
# Drawn afterwards by ImageMagick, at 10 pixels a micron. Fillers, which
# the patch moves, are left out.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width_um [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height_um [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set scale 10.0
set marks {}
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]] || [string match "FILLER*" [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {$scale * (([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
  set y [expr {$scale * ($height_um - (([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu)}]
  lappend marks [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 6}] $y]
}
if {[llength $marks] == 0} {
  error "no cell of $::env(STAGE_INPUT) is new"
}
puts "new cells: [llength $marks]"
set stream [open $::env(MARKS) w]
puts $stream [join $marks "\n"]
close $stream

# PICTURE
# Cells and macros only, so that the rings stay readable
save_image -area [list 0 0 $width_um $height_um] -width [expr {round($scale * $width_um)}] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  $::env(IMAGE)
