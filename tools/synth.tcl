lassign $argv top sdc out
set sources [lrange $argv 3 end]

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner's RVT cells come first and set the units, the macros' views last
read_liberty {*}$::env(LIBERTY)
set_dont_use $::env(DONT_USE)

# REGISTERS
# Every register of the RTL stays, under its own name and polarity, so that the
# sign-off RTL check and the equivalence proof pair them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# Hardened partitions stay black boxes in the top's own netlist
set boxes {}
foreach module $::env(BLACKBOXES) {
  lappend boxes -blackbox $module
}
set_reset_inputs $::env(RESETS)
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/synth.cells.rpt
write_netlist $out/synth.v
