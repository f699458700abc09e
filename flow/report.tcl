set mode $::env(MODE)
set constraints constraints/$::env(LEVEL).$mode.sdc
set clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# PARASITICS
# The one set of extraction rules serves every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.$mode.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.$mode.spef
}

# Port delays again, from the registers' mean arrival on the extracted tree
read_sdc $constraints

# TIMING
proc total_slack {corner delay} {
  set total 0.0
  foreach path [find_timing_paths -scenes $corner -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}
foreach corner $corners {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner [dict get {max setup min hold} $delay] \
      [get_property $path slack] [total_slack $corner $delay]]
  }
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final.$mode.$corner.max.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 > $reports/final.$mode.$corner.min.rpt
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_summary

# LAYOUT
if {$mode eq "func"} {
  drt::check_drc -output_file $reports/final.drc.rpt
  set file [open $reports/final.drc.rpt]
  set text [read $file]
  close $file
  puts "router violations: [regexp -all {violation type:} $text]"
  set held [llength [lmap inst [$block getInsts] {expr {[string match hold* [$inst getName]] ? $inst : [continue]}}]]
  puts "hold buffers: $held"
}
