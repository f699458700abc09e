foreach lef $::env(ROUTE_LEF) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set out $::env(ECO_OUT)
set block [ord::get_db_block]

set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fillers $out/final.v

# The proof holds the scan enable low and compares no scan output
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/final.proof.v
