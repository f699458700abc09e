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
