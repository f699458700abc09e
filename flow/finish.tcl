set clock_tree_built 1
source flow/load.tcl

# FILL
# Every gap in the rows gets a filler of its neighbours' threshold, so that
# each n-well reaches a tap
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_summary 0

# RESULTS
# The database and DEF are written before any extraction, which drops the
# router's patches. The netlist leaves the fillers out.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v
