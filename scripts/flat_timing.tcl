set corner $::env(CORNER)
set mode $::env(MODE)
set report [open $::env(REPORT) w]

# INPUTS
set lane_netlist $::env(LANE_NETLIST)
set top [expr {[info exists ::env(TOP_FOLDER)] ? $::env(TOP_FOLDER) : "build/fce_top"}]
set lane_spef $::env(LANE_PARASITICS)/final.$mode.spef
foreach file [list $lane_netlist $lane_spef build/fce_order/final.v build/fce_order/final.$mode.spef \
  $top/final.v $top/final.$mode.spef] {
  if {![file isfile $file]} {
    puts $report "$mode $corner: no $file"
    close $report
    puts "FLAT FAIL $mode $corner: no $file"
    exit 1
  }
}

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}

# NETLISTS
read_verilog $lane_netlist
read_verilog build/fce_order/final.v
read_verilog $top/final.v
link_design fce_top

# PARASITICS
# ASAP7 has one set of extraction rules, so each level's extraction serves
# every corner. A partition's parasitics are read once for every copy of it.
# A SPEF written for another netlist is read with warnings alone and leaves
# the nets it misses without wires, so any warning while reading fails the run
proc read_parasitics {path args} {
  global report corner mode
  sta::redirect_string_begin
  read_spef {*}$args $path
  set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] \n]
    puts $report "$mode $corner: [llength $warnings] warnings reading $path, first: [lindex $warnings 0]"
    close $report
    puts "FLAT FAIL $mode $corner: $path does not match the netlist"
    exit 1
  }
}
read_parasitics $top/final.$mode.spef
foreach lane {0 1 2 3} {
  read_parasitics $lane_spef -path u_lane$lane
}
read_parasitics build/fce_order/final.$mode.spef -path u_order

# CONSTRAINTS
# The constraints are written for a layout with its clock tree built
set ::clock_tree_built 1
read_sdc constraints/fce_top.$mode.sdc
set_propagated_clock [all_clocks]

# REPORTS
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
