#!/bin/sh
set -u
netlist=$1
chains=$2
work=$3
shift 3
options="$*"
mkdir -p "$work"
missed=0

check() {
  name=$1
  if cmp -s "$netlist" "$work/$name.v"; then
    echo "not planted: $name"
    missed=$((missed + 1))
  elif python3 "$(dirname "$0")/scan_shift.py" "$work/$name.v" --chains "$chains" --work "$work/$name" $options > "$work/$name.log" 2>&1; then
    echo "missed: $name"
    missed=$((missed + 1))
  elif grep -qE '^FAIL: ([0-9]+ of [0-9]+ chains broken|the chains hold)' "$work/$name.log"; then
    echo "caught: $name"
    grep -E '^chain [0-9]+: FAIL|^FAIL' "$work/$name.log" | sed 's/^/  /'
  else
    echo "no verdict: $name, see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# One scan input left open
awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI()") } { print }' "$netlist" > "$work/open_input.v"
check open_input

# Two scan inputs swapped
nets=$(grep -oE '\.SI\([^)]*\)' "$netlist" | sed -n '500p;1700p' | tr '\n' ' ')
awk -v nets="$nets" '
  BEGIN { split(nets, pins, " ") }
  /\.SI\(/ { count++ }
  /\.SI\(/ && count == 500 { sub(/\.SI\([^)]*\)/, pins[2]) }
  /\.SI\(/ && count == 1700 { sub(/\.SI\([^)]*\)/, pins[1]) }
  { print }' "$netlist" > "$work/swapped_inputs.v"
check swapped_inputs

if [ "$missed" -ne 0 ]; then
  echo "SCAN FAULTS FAIL: $missed not caught"
  exit 1
fi
echo "SCAN FAULTS PASS"
