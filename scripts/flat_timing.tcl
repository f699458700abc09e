# Whole-block timing with every level's final netlist linked flat and each
# level's own extracted parasitics, one corner and one mode a session.
# Environment: CORNER (SS, TT or FF), MODE (func or shift), LIBERTY (the
# corner's cell and SRAM Liberty files), REPORT (a file).

set corner $::env(CORNER)
set mode $::env(MODE)

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}

# NETLISTS
read_verilog build/fce_lane/final.v
read_verilog build/fce_order/final.v
read_verilog build/fce_top/final.v
link_design fce_top

# PARASITICS
# ASAP7 has one set of extraction rules, so each level's extraction serves
# every corner. A partition's parasitics are read once for every copy of it.
read_spef build/fce_top/final.$mode.spef
foreach lane {0 1 2 3} {
  read_spef -path u_lane$lane build/fce_lane/final.$mode.spef
}
read_spef -path u_order build/fce_order/final.$mode.spef

# CONSTRAINTS
# The constraints are written for a layout with its clock tree built
set ::clock_tree_built 1
read_sdc constraints/fce_top.$mode.sdc
set_propagated_clock [all_clocks]

# REPORTS
set report [open $::env(REPORT) w]
set failed 0
foreach check {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  puts $report [format "%s %s %s worst slack %.1f ps, total negative %.1f ps" $mode $corner $check $slack $total]
  if {$slack < 0} {
    set failed 1
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators
if {$failed} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
