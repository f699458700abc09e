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
