set out $::env(ECO_OUT)

# LIBRARIES
# Stepping B's lane abstract stands in for stepping A's, fce_order is
# stepping A's
foreach lef $::env(TOP_LEF) {
  read_lef $lef
}

# DESIGN
# Stepping A's routed top as it is: placement, tree, wires and fill. The
# reader stops on a connection to a pin that the new abstract lacks.
read_def $::env(STAGE_INPUT)

# RESULTS
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fillers $out/final.v
