set corner $::env(CORNER)
set report [open $::env(REPORT) w]

# INPUTS
set lane_netlist $::env(LANE_NETLIST)
set top [expr {[info exists ::env(TOP_FOLDER)] ? $::env(TOP_FOLDER) : "build/fce_top"}]
set lane_spef $::env(LANE_PARASITICS)/final.func.spef
foreach file [list $lane_netlist $lane_spef build/fce_order/final.v build/fce_order/final.func.spef \
  $top/final.v $top/final.func.spef] {
  if {![file isfile $file]} {
    puts $report "$corner: no $file"
    close $report
    puts "HIERARCHY CLOCKS FAIL $corner: no $file"
    exit 1
  }
}

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $lane_netlist
read_verilog build/fce_order/final.v
read_verilog $top/final.v
link_design fce_top

# A SPEF written for another netlist is read with warnings alone and leaves
# the nets it misses without wires, so any warning while reading fails the run
proc read_parasitics {path args} {
  global report corner
  sta::redirect_string_begin
  read_spef {*}$args $path
  set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
  if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] \n]
    puts $report "$corner: [llength $warnings] warnings reading $path, first: [lindex $warnings 0]"
    close $report
    puts "HIERARCHY CLOCKS FAIL $corner: $path does not match the netlist"
    exit 1
  }
}
read_parasitics $top/final.func.spef
foreach lane {0 1 2 3} {
  read_parasitics $lane_spef -path u_lane$lane
}
read_parasitics build/fce_order/final.func.spef -path u_order
set ::clock_tree_built 1
read_sdc constraints/fce_top.func.sdc
set_propagated_clock [all_clocks]

# ARRIVALS BY LEVEL
# Registers are taken by the clock that reaches them, so that the fabric
# clock's registers, spare flops by the register bank included, are compared
# with nothing of the core
set core_pins [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  dict set core_pins [get_full_name $pin] 1
}
set groups [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set name [get_full_name $pin]
  if {![dict exists $core_pins $name]} continue
  if {![regexp {^(u_lane[0-3]|u_order)/} $name -> level]} {
    set level top
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  dict lappend groups $level $arrival
}

set means {}
dict for {level values} $groups {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  lappend means $mean
  puts $report [format "%s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps" \
    $corner $level [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# A level whose registers are not found would drop out of the spread
set missing {}
foreach level {top u_lane0 u_lane1 u_lane2 u_lane3 u_order} {
  if {![dict exists $groups $level]} {
    lappend missing $level
  }
}
if {$missing ne {}} {
  puts $report "$corner: no clocked registers found in [join $missing {, }]"
  close $report
  puts "HIERARCHY CLOCKS FAIL $corner"
  exit 1
}
# The levels' means may spread by 50 ps, the sign-off limits' per-level bound
# for registers on port paths (5% of the period), applied across the
# partition boundaries
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts $report [format "%s spread of the levels' means %.1f ps, at most 50" $corner $spread]
close $report
if {$spread > 50.0} {
  puts "HIERARCHY CLOCKS FAIL $corner"
  exit 1
}
puts "HIERARCHY CLOCKS PASS $corner"
