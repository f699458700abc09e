set netlist $::env(NETLIST)
set report [open $::env(REPORT) w]
set reset_ports {core_rst_n fabric_rst_n}

proc finish {status line} {
  global report
  puts $report $line
  close $report
  puts $line
  exit $status
}

if {![file isfile $netlist]} {
  finish 1 "RESET LAUNCH FAIL: no $netlist"
}
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $netlist
link_design fce_top
set ::clock_tree_built 1
read_sdc constraints/fce_top.func.sdc

# REGISTERS BY CLOCK
set clock_of [dict create]
foreach clock {core_clk fabric_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict set clock_of [get_full_name [get_cells -of_objects $pin]] $clock
  }
}

set asynchronous_pins {RESET RESETN SET SETN}

# Asynchronous clear and preset arcs are not traced, so a register that has
# one is where a reset's asynchronous fall enters the logic. In the cell
# library those registers are the ones with a RESET or SET pin, of either
# polarity.
proc asynchronous {cell} {
  set master [get_full_name [get_lib_cells -of_objects $cell]]
  foreach name $::asynchronous_pins {
    if {[llength [get_lib_pins -quiet $master/$name]]} {
      return 1
    }
  }
  return 0
}

# Clock gates on a register's clock path, walked back from its clock pin
# through the gates and the one-input cells of the tree to the clock port
proc clock_gates {clock_pin} {
  set gates {}
  set pin $clock_pin
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gates [get_full_name $cell]
      set pin [get_pins [get_full_name $cell]/CLK]
    } elseif {[llength $inputs] == 1} {
      set pin $inputs
    } else {
      break
    }
  }
  return $gates
}

# LAUNCH REGISTERS
# Every register of one clock that starts a path ending at a register of the
# other clock, found from the crossings' endpoints. A register that drives a
# clear or preset pin of the other clock launches a reset crossing into a
# reset synchronizer, which takes the fall asynchronously by design and
# carries no data beside it, so it is left out with all its paths.
set launch [dict create]
set reset_stages [dict create]
foreach {from to} {core_clk fabric_clk fabric_clk core_clk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  set endpoints [dict create]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] in $asynchronous_pins} {
      set start [get_property $path startpoint]
      dict set reset_stages [get_full_name [get_cells -of_objects $start]] 1
    } else {
      dict set endpoints [get_full_name $endpoint] 1
    }
  }
  if {![dict size $endpoints]} {
    finish 1 "RESET LAUNCH FAIL: no path from $from to $to"
  }
  set count 0
  foreach endpoint [dict keys $endpoints] {
    foreach start [get_fanin -to [get_pins $endpoint] -flat -startpoints_only] {
      if {[get_property $start is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $clock_of $cell] && [dict get $clock_of $cell] eq $from && ![dict exists $launch $cell]
          && ![dict exists $reset_stages $cell]} {
        dict set launch $cell $from
        incr count
      }
    }
  }
  puts "$from to $to: [dict size $endpoints] endpoints, $count launch registers"
  set counts($from) $count
}

# INPUTS OF THE LAUNCH REGISTERS
# The data inputs of each launch register and the enables of every clock
# gate on its clock path
set inputs [dict create]
foreach cell [dict keys $launch] {
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      dict set inputs [get_full_name $pin] $cell
    }
  }
  set clock_pin [get_pins -of_objects [get_cells $cell] -filter "is_clock == 1"]
  foreach gate [clock_gates $clock_pin] {
    dict set inputs $gate/ENA $cell
  }
}

# ASYNCHRONOUS RESETS AT THOSE INPUTS
set misses {}
dict for {pin cell} $inputs {
  foreach start [get_fanin -to [get_pins $pin] -flat -startpoints_only] {
    set name [get_full_name $start]
    if {[get_property $start is_port]} {
      set hit [expr {$name in $reset_ports}]
    } else {
      set hit [asynchronous [get_cells -of_objects $start]]
    }
    if {$hit} {
      lappend misses "$pin ([dict get $launch $cell] launch register $cell) from $name"
    }
  }
}

set summary "[dict size $launch] launch registers (core $counts(core_clk), fabric $counts(fabric_clk)), [dict size $inputs] data and clock-gate enable inputs, reset stages left out: [join [dict keys $reset_stages] {, }]"
foreach miss [lrange $misses 0 19] {
  puts $report "asynchronous reset at $miss"
  puts "asynchronous reset at $miss"
}
if {[llength $misses]} {
  finish 1 "RESET LAUNCH FAIL: [llength $misses] inputs reached by an asynchronous reset, of $summary, in $netlist"
}
finish 0 "RESET LAUNCH PASS: $summary, none reached by an asynchronous reset, in $netlist"
