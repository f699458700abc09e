set constraints $::env(VIEW_SDC)
set clock_tree_built 1
source flow/load.tcl

# PARASITICS
# The sign-off command's extraction, the same that goes out beside the views
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# TIMING VIEW AND ABSTRACT
# One corner a session, so that each view keeps its own clock-to-output delays
set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ${level}_$corner $::env(VIEWS)/$level.$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$level.lef
}
