#!/bin/sh
set -u
tools=$(dirname "$(readlink -f "$0")")
name=$1
unit=$2
reset=$3
edited=$4
edit=$5
changes=$6
out=$7
shift 7

# eqcheck refuses paths through links and inputs in its working folder, so
# the proof runs in the resolved folder with its inputs in in/. The verdict of
# an earlier run goes first, so that none is read from it.
mkdir -p "$out"
out=$(readlink -f "$out")
work=$out/$name
verdict=$out/$name.verdict
rm -rf "$work" "$verdict"
mkdir -p "$work/in" "$work/rtl"

give_up() {
  printf 'mutant: %s\nunit: %s\nverdict: no verdict\nreason: %s\n' "$name" "$unit" "$1" > "$verdict"
  cat "$verdict"
  exit 2
}

# MUTATED COPY
# An edit that changes other lines than the mutant's would prove something
# else, and one that matches nothing would prove the design against itself.
for source in "$@"; do
  cp "$source" "$work/rtl/" || give_up "cannot copy $source"
done
copy=$work/rtl/$(basename "$edited")
[ -f "$copy" ] || give_up "$edited is not among the unit's sources"
sed -f "$edit" "$edited" > "$copy" || give_up "the edit $edit failed"
diff "$edited" "$copy" > "$work/edit.diff"
changed=$(grep -c '^[<>]' "$work/edit.diff")
[ "$changed" -eq "$changes" ] || give_up "the edit changed $changed lines of $edited, not $changes"
mutated=$(for source in "$@"; do printf '%s/rtl/%s ' "$work" "$(basename "$source")"; done)

# REFERENCE AND MUTATED NETLIST
# eqcheck reads word-level cells only in the golden, so the unmutated unit is
# the golden and the mutated copy is synthesized as the candidate.
libraries=$(for library in $MUTANT_LIBERTY; do printf -- '--lib %s ' "$library"; done)
gatesyn ref --top "$unit" --threads "$THREADS" $libraries \
  -o "$work/in/golden.v" --findings "$work/in/golden.findings" "$@" > "$work/ref.log" 2>&1 ||
  give_up "no reference of $unit, see $work/ref.log"
gatesyn --top "$unit" --threads "$THREADS" $libraries --same-polarity --registers keep --reset "$reset" \
  --stages "$work/in/stages" -o "$work/in/mutant.v" $mutated > "$work/synth.log" 2>&1 ||
  give_up "the mutated copy did not synthesize, see $work/synth.log"

# PROOF FROM RESET
liberty_list=$(for library in $MUTANT_LIBERTY; do printf "'%s', " "$library"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [${liberty_list%, }]
mode: reset
reset: {$reset: 0}
reset_cycles: $MUTANT_RESET_CYCLES
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $MUTANT_BUDGET
report_json: 'proof.json'
trace_vcd: 'difference.vcd'
JOB

# The tool's own budget is the limit. The cap behind it only stops a run
# that overshoots, and such a run has no verdict.
cd "$work"
start=$(date +%s)
timeout --kill-after=30 $((MUTANT_BUDGET + 60)) eqcheck --config job.yaml > proof.log 2>&1
status=$?
wall=$(($(date +%s) - start))

python3 "$tools/mutant_verdict.py" --status "$status" --report proof.json --mutant "$name" --unit "$unit" \
  --wall "$wall" --out "$verdict"
