source flow/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $pdn_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# MACRO GRIDS
# SRAMs and partitions are joined from the core grid's straps to their own
# supply pins by vias alone
foreach {masters connects} $pdn_macro_grids {
  set name [lindex $masters 0]
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters \
    -halo $macro_halo
  foreach connect $connects {
    add_pdn_connect -grid $name -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
  }
}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
