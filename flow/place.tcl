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
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $name] 0]
    if {$path ne ""} {
      puts [format "%s %s slack %.1f" $name [dict get {max setup min hold} $delay] [get_property $path slack]]
    }
  }
}
report_cell_usage > $reports/place.cells.rpt

# Utilization is the placed standard-cell area, taps and buffers included,
# over the core less the macros and keep-outs
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
foreach zone [$block getBlockages] {
  set box [$zone getBBox]
  set free [expr {$free - double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set counts [dict create cells 0 macros 0 taps 0 flops 0 buffers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free [expr {$free - $area}]
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  switch -glob [$master getName] {
    TAPCELL* { dict incr counts taps }
    SDF* - DFF* { dict incr counts flops }
    BUF* { dict incr counts buffers }
  }
}
puts [format "utilization: %.1f%% (%.0f um2 of cells, %.0f um2 free core)" [expr {100 * $cell_area / $free}] [expr {$cell_area / $micron / $micron}] [expr {$free / $micron / $micron}]]
puts "cell counts: $counts"

save_stage place
