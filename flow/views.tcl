set constraints constraints/$::env(LEVEL).views.sdc
source flow/load.tcl

set views $build/views
file mkdir $views
set corner [string tolower $::env(CORNER)]
estimate_parasitics -placement

# CLOCK TREE
# The placed block has no clock tree, and the view of a bare clock net would
# count unbuffered clock gates into some arcs and not into others. The slow
# corner's session builds a tree for the views alone, whose insertion delay
# the view states as the clock pin's tree path, and keeps it for the other
# corners, which read it back.
if {$corner eq "ss"} {
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
  write_db $views/tree.odb
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
