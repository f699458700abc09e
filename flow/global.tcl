source flow/load.tcl

# CONSTRAINTS
if {![check_setup -verbose]} {
  error "the constraints leave endpoints, clocks or inputs unchecked"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not fixed"
  }
  # Pins and obstructions only allow mirrored copies
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}

# PORT BUFFERS
# Ports wired straight to a partition get a buffer of their own beside the
# port, kept through repair, so that the partition's pin sees the driver and
# load of its budget
set micron [$block getDbUnitsPerMicron]
set buffered 0
if {[llength $port_buffers]} {
  foreach port [get_ports $port_buffers] {
    set term [$block findBTerm [get_full_name $port]]
    lassign [$term getFirstPinLocation] found x y
    set x [expr {double(min(max($x, [$core xMin]), [$core xMax])) / $micron}]
    set y [expr {double(min(max($y, [$core yMin]), [$core yMax])) / $micron}]
    set buffer [insert_buffer -buffer_cell $port_buffer_master -net [[$term getNet] getName] \
      -buffer_name port_buffer -net_name port_net -location [list $x $y]]
    set_dont_touch $buffer
    # The wire of a short link to its partition pin is kept too. A repair
    # buffer that placement's slew estimate put there cost the top 22 ps of
    # setup at cc1_rd_ready, where the port buffer alone meets the pin's
    # budget. A long one, such as a scan input's, needs its repeaters.
    set kept 0
    foreach pattern $kept_port_wires {
      if {[string match $pattern [$term getName]]} {
        set kept 1
      }
    }
    if {[$term getIoType] eq "INPUT" && $kept} {
      set pin_net [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet]
      $pin_net setDoNotTouch 1
    }
    incr buffered
  }
}
puts "port buffers: $buffered"

# A partition's outputs get a driver each, so that the timing view gives each
# output an arc that no other output's load can slow
if {$output_buffers} {
  buffer_ports -outputs -buffer_cell $port_buffer_master
}

# The drivers of the given outputs stay a few rows from their pins, one row
# each, so that the top meets a strong driver at the pin and not the wire
# inside the block. In the rows right at the pins they left the router
# 16 violations among the south pins. Placement once pulled the driver of a scan output
# 60 um towards the chain's last flop, and the top then read 18 fF at the pin.
if {[info exists pinned_output_drivers]} {
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set row 0
  foreach port [get_ports $pinned_output_drivers] {
    set term [$block findBTerm [get_full_name $port]]
    set driver [lindex [lmap load [[$term getNet] getITerms] {expr {[$load isOutputSignal] ? [$load getInst] : [continue]}}] 0]
    lassign [$term getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$driver getMaster] getWidth])}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {$y <= [$core yMin] ? [$core yMin] + ($pinned_driver_row + $row) * $row_height \
      : [$core yMax] - ($pinned_driver_row + $row + 1) * $row_height}]
    foreach candidate [$block getRows] {
      if {[lindex [$candidate getOrigin] 1] == $y} {
        $driver setOrient [$candidate getOrient]
      }
    }
    $driver setLocation $x $y
    $driver setPlacementStatus LOCKED
    incr row
  }
  puts "output drivers held beside their pins: $row"
}

# An input that drives logic rather than registers alone gets a buffer of its
# own, so that no port meets a gate directly. Clock ports are left to the tree.
set clock_ports [lmap port [all_inputs] {expr {[get_property $port is_clock] ? [get_full_name $port] : [continue]}}]
set input_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in $clock_ports} continue
  set gates [lmap load [$net getITerms] {
    set master [[$load getInst] getMaster]
    expr {[$master isBlock] || [$master isSequential] || [string match BUF* [$master getName]] ? [continue] : $load}
  }]
  if {[llength $gates]} {
    insert_buffer -buffer_cell $port_buffer_master -net [$net getName] -buffer_name input_buffer -net_name input_net
    incr input_buffers
  }
}
puts "input buffers: $input_buffers"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global

# EQUIVALENCE NETLIST
# The proof holds the scan enable low and compares no scan output
foreach chain [get_ports scan_out*] {
  odb::dbBTerm_destroy [$block findBTerm [get_full_name $chain]]
}
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $build/global.proof.v
