foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
