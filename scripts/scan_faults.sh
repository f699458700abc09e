#!/bin/sh
set -u
netlist=$1
chains=$2
work=$3
shift 3
options="$*"
scripts=$(dirname "$0")
mkdir -p "$work"
rm -f "$work"/*.v "$work"/*.log
missed=0

# Each fault must fail the check with the message given as a pattern
check() {
  name=$1
  planted=$2
  expected=$3
  shift 3
  if [ ! -s "$planted" ] || { [ "$#" -eq 0 ] && cmp -s "$netlist" "$planted"; }; then
    echo "not planted: $name"
    missed=$((missed + 1))
  elif python3 "$scripts/scan_shift.py" "$planted" --chains "$chains" --work "$work/$name" $options "$@" > "$work/$name.log" 2>&1; then
    echo "missed: $name"
    missed=$((missed + 1))
  elif grep -qE "$expected" "$work/$name.log"; then
    echo "caught: $name"
    grep -E '^chain [0-9]+: FAIL|^trace: FAIL|^FAIL' "$work/$name.log" | sed 's/^/  /'
  else
    echo "no verdict: $name, see $work/$name.log"
    missed=$((missed + 1))
  fi
}

# Copy the netlist with pins reconnected: INSTANCE.PIN=NETS, or =@INSTANCE.PIN for
# that pin's original nets
rewire() {
  python3 - "$@" <<'EOF'
import re
import sys

source, target, *changes = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()


def connection(reference):
    instance, pin = reference.rsplit(".", 1)
    for name in ("\\" + instance + " ", instance + " "):
        header = re.search(r"(?m)^\s*\S+\s+" + re.escape(name) + r"\s*\(", text)
        if header:
            end = text.index(");", header.end())
            found = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)").search(text, header.end(), end)
            if found:
                return found.span(1)
    sys.exit(f"no pin {reference}")


edits = []
for change in changes:
    reference, value = change.split("=", 1)
    start, end = connection(reference)
    if value.startswith("@"):
        value = text[slice(*connection(value[1:]))]
    edits.append((start, end, value))
for start, end, value in sorted(edits, reverse=True):
    text = text[:start] + value + text[end:]
with open(target, "w") as out:
    out.write(text)
EOF
}

# The unchanged netlist must pass, and its traced chains name the cells below
if ! python3 "$scripts/scan_shift.py" "$netlist" --chains "$chains" --work "$work/unchanged" $options > "$work/unchanged.log" 2>&1; then
  echo "SCAN FAULTS FAIL: the unchanged netlist fails, see $work/unchanged.log"
  exit 1
fi
traced=$work/unchanged/chains.txt
cells=$work/unchanged/cells.v
flop() {
  awk -v chain="$1" -v number="$2" '$1 == chain && $3 == "flop" && ++count == number { print $4; exit }' "$traced"
}

# One scan input left open
awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI()") } { print }' "$netlist" > "$work/open_input.v"
check open_input "$work/open_input.v" 'SI of .* is open'

# Two scan inputs swapped
nets=$(grep -oE '\.SI\([^)]*\)' "$netlist" | sed -n '500p;1700p' | tr '\n' ' ')
awk -v nets="$nets" '
  BEGIN { split(nets, pins, " ") }
  /\.SI\(/ { count++ }
  /\.SI\(/ && count == 500 { sub(/\.SI\([^)]*\)/, pins[2]) }
  /\.SI\(/ && count == 1700 { sub(/\.SI\([^)]*\)/, pins[1]) }
  { print }' "$netlist" > "$work/swapped_inputs.v"
check swapped_inputs "$work/swapped_inputs.v" '^chain [0-9]+: FAIL'

# Two scan inputs of one chain swapped, which shortens the chain and leaves
# the flops between them in a loop
first=$(flop 0 100)
second=$(flop 0 300)
rewire "$netlist" "$work/swapped_in_chain.v" "$first.SI=@$second.SI" "$second.SI=@$first.SI" || true
check swapped_in_chain "$work/swapped_in_chain.v" 'scan flops are on no chain'

# The input of the first inverter on a chain left open, or of a buffer where no
# chain has an inverter
cell=$(awk '$3 == "inverter" { print $4; exit }' "$traced")
[ -n "$cell" ] || cell=$(awk '$3 == "buffer" { print $4; exit }' "$traced")
rewire "$netlist" "$work/open_path.v" "$cell.A=" || true
check open_path "$work/open_path.v" 'the input of (inverter|buffer) .* is open'

# A scan input tied low
rewire "$netlist" "$work/tied_input.v" "$(flop 2 200).SI=1'b0" || true
check tied_input "$work/tied_input.v" 'tied to 0'

# A simulation model that buffers where the library inverts, or the reverse, on
# a master that a chain holds an odd number of times. Inverters come first
# because buffer masters also drive the scan enable and clock trees.
odd=$(awk '$3 == "buffer" || $3 == "inverter" { count[($3 == "inverter" ? 0 : 1) " " $5 " " $3 " " $1]++ }
  END { for (key in count) if (count[key] % 2) print key }' "$traced" | sort | head -1)
master=$(echo "$odd" | cut -d' ' -f2)
model=$work/polarity_model.v
: > "$model"
if [ -n "$odd" ]; then
  input=$(sed -n "/^module $master(/,/^endmodule/p" "$cells" | awk '$1 == "input" { sub(";", "", $2); print $2 }')
  output=$(sed -n "/^module $master(/,/^endmodule/p" "$cells" | awk '$1 == "output" { sub(";", "", $2); print $2 }')
  case $odd in
    *inverter*) value=$input ;;
    *) value="~$input" ;;
  esac
  printf 'module %s(%s, %s);\n  input %s;\n  output %s;\n  assign %s = %s;\nendmodule\n' \
    "$master" "$input" "$output" "$input" "$output" "$output" "$value" > "$model"
fi
if [ -s "$model" ]; then
  check polarity_model "$netlist" 'flops but (not )?inverted, where the trace' --model "$model"
else
  echo "not planted: polarity_model"
  missed=$((missed + 1))
fi

# A simulation model of the first flop's master with two stages, so the
# simulated chains are longer than the traced ones
master=$(awk '$3 == "flop" { print $5; exit }' "$traced")
model=$work/length_model.v
: > "$model"
if sed -n "/^module $master(/p" "$cells" | grep -q "^module $master(CLK, D, QN, SE, SI);"; then
  cat > "$model" <<EOF
module $master(CLK, D, QN, SE, SI);
  input CLK;
  input D;
  output QN;
  input SE;
  input SI;
  reg first;
  reg second;
  always @(posedge CLK) begin
    first <= SE ? SI : D;
    second <= first;
  end
  assign QN = ~second;
endmodule
EOF
fi
if [ -s "$model" ]; then
  check length_model "$netlist" 'flops but the trace has' --model "$model"
else
  echo "not planted: length_model"
  missed=$((missed + 1))
fi

if [ "$missed" -ne 0 ]; then
  echo "SCAN FAULTS FAIL: $missed not caught"
  exit 1
fi
echo "SCAN FAULTS PASS"
