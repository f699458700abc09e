foreach lef $::env(IMAGE_LEF) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width_um [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height_um [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# RINGS
# Drawn afterwards by ImageMagick, at the picture's scale
set scale [expr {$width_um > 150 ? 4.0 : 10.0}]
set marks {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} continue
  set taken 0
  if {[$master isSequential]} {
    set net [[$inst findITerm D] getNet]
    set taken [expr {$net ne "NULL" && ![string match spare_*_lo [$net getName]]}]
  } else {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set taken 1
      }
    }
  }
  if {!$taken} continue
  set box [$inst getBBox]
  set x [expr {$scale * (([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
  set y [expr {$scale * ($height_um - (([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu)}]
  lappend marks [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 6}] $y]
}
if {[llength $marks] == 0} {
  error "no spare cell of $::env(STAGE_INPUT) is taken"
}
puts "spare cells taken: [llength $marks]"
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
