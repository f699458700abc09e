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

# PATHS
set failed 0
foreach check {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  puts $report [format "%s %s %s worst slack %.1f ps, total negative %.1f ps" $mode $corner $check $slack $total]
  if {$slack < 0} {
    set failed 1
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

# SLEW, CAPACITANCE AND FANOUT
# Every violator is read back from the timer's own report, and the rows
# found must match its count, so that a report in another form fails the
# session rather than passing it. Neither Liberty nor the constraints limit
# fanout today, so it is judged only once a limit appears.
set checks {max_slew " ps" max_capacitance " fF"}
if {[sta::max_fanout_check_limit] < 1e29} {
  lappend checks max_fanout ""
}
set listed 10
foreach {check unit} $checks {
  sta::redirect_string_begin
  report_check_types -$check -violators -max_count 1000000
  set text [sta::redirect_string_end]
  puts $text
  set violators {}
  # The fanout report leaves the slack blank where it is -1
  foreach {-> pin limit figure slack} [regexp -all -inline \
    {(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)?\s*\(VIOLATED\)} $text] {
    if {$slack eq ""} {
      set slack [expr {$limit - $figure}]
    }
    lappend violators [list $pin $figure $limit $slack]
  }
  set count [sta::${check}_violation_count]
  if {[llength $violators] != $count} {
    puts $report "$mode $corner $check: $count violators counted, [llength $violators] read from the report"
    close $report
    puts "FLAT FAIL $mode $corner: $check report not read"
    exit 1
  }
  set violators [lsort -real -index 3 $violators]
  set worst [sta::${check}_check_slack]
  puts $report [format "%s %s %s %d violators, worst slack %.1f%s%s" $mode $corner $check $count $worst $unit \
    [expr {$count > $listed ? ", the $listed worst below" : ""}]]
  foreach violator [lrange $violators 0 [expr {$listed - 1}]] {
    lassign $violator pin figure limit slack
    puts $report [format "%s %s %s %s %.1f%s, limit %.1f%s, slack %.1f%s" $mode $corner $check $pin \
      $figure $unit $limit $unit $slack $unit]
  }
  if {$count} {
    set failed 1
  }
}
if {"max_fanout" ni $checks} {
  puts $report "$mode $corner note: fanout is not judged, as neither Liberty nor the constraints limit it"
}
close $report

if {$failed} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
