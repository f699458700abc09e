source flow/load.tcl

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

# LEGALIZATION
# The legalizer takes a partial blockage for a full one and would empty the
# sparse zones, which global placement has already thinned, so they go first
set block [ord::get_db_block]
foreach zone [$block getBlockages] {
  if {[$zone getMaxDensity] > 0} {
    odb::dbBlockage_destroy $zone
  }
}
# It also keeps every other cell out of a region, even an inclusive one, and
# would push the logic of the held registers away from them. The registers
# stay where the global placement put them once the regions are gone.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
detailed_placement
improve_placement
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place.max.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place.min.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_cell_usage > $reports/place.cells.rpt

report_summary

save_stage place
