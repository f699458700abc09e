#!/bin/sh
set -e
top=$1
netlist=$2
out=$3
clocks=$4
shift 4

# eqcheck refuses paths through links and inputs in its working folder. A
# report left from an earlier run goes first, so that no verdict is read
# from it.
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in" "$work/proof.json"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$(dirname "$netlist")/stages" "$work/in/stages"

# A top's partitions (BLACKBOXES) are boxes in the reference as in its
# synthesis, so that their pins are compared and not their insides
gatesyn ref --top "$top" --threads "$THREADS" --remove-port scan_out \
  $(for library in $LIBERTY; do printf -- '--lib %s ' "$library"; done) \
  $(for box in $BLACKBOXES; do printf -- '--blackbox %s ' "$box"; done) \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@"

libraries=$(for library in $LIBERTY; do printf "'%s', " "$library"; done)
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)

# A level with resets named in PROOF_RESETS starts both designs from them,
# held low for four ticks, and one with several clocks has no pulse guard
# across them (eqcheck's control_rule, which it asks to be off there); the
# crossings are the sign-off command's to judge
options=""
if [ -n "${PROOF_RESETS:-}" ]; then
  resets=$(for reset in $PROOF_RESETS; do printf "%s: 0, " "$reset"; done)
  options="reset: {${resets%, }}
reset_cycles: 4"
fi
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  options="$options
control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R]
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: 'proof.json'
$options
JOB

cd "$work"
eqcheck --config job.yaml
