#!/bin/sh
set -u
work=$1
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/lane" "$work/build/fce_order" "$work/build/fce_top"

# The check reads the top and fce_order by their paths under build/, so it
# runs in a folder of links to the real results, one of them swapped for a
# damaged copy
for level in fce_order fce_top; do
  for file in final.v final.func.spef; do
    ln -s "$root/build/$level/$file" "$work/build/$level/$file"
  done
done
absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$root/$1" ;;
  esac
}
ln -s "$(absolute "$LANE_NETLIST")" "$work/lane/final.v"
ln -s "$(absolute "$LANE_PARASITICS")/final.func.spef" "$work/lane/final.func.spef"
ln -s "$root/constraints" "$work/constraints"

clocks() {
  (cd "$work" && CORNER=SS REPORT=$1.summary LANE_NETLIST=lane/final.v LANE_PARASITICS=lane \
    sta -no_splash -exit "$root/scripts/hierarchy_clocks.tcl" > $1.log 2>&1)
}

# CLEAN
if ! clocks clean; then
  cat "$work/clean.summary" 2>/dev/null
  echo "HIERARCHY CLOCKS FAULTS FAIL: the clean layouts do not pass"
  exit 1
fi

# SLOW ROOT IN FCE_ORDER
# Every resistance of the net from fce_order's clock root buffer to the
# first level of its tree is made 20 times larger, so that all its
# registers see their clock late
rm "$work/build/fce_order/final.func.spef"
python3 - "$root/build/fce_order/final.func.spef" "$work/build/fce_order/final.func.spef" <<'EOF'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
index = re.search(r"^(\*\d+) clknet_0_core_clk$", text, re.M).group(1)
start = text.index("*D_NET %s " % index)
end = text.index("*END", start)
net = text[start:end]
head, resistors = net.split("*RES\n")
lines = []
for line in resistors.splitlines():
    words = line.split()
    if len(words) == 4:
        words[3] = "%g" % (float(words[3]) * 20)
    lines.append(" ".join(words))
open(target, "w").write(text[:start] + head + "*RES\n" + "\n".join(lines) + "\n" + text[end:])
EOF
if cmp -s "$root/build/fce_order/final.func.spef" "$work/build/fce_order/final.func.spef"; then
  echo "not planted: slow root in fce_order"
  echo "HIERARCHY CLOCKS FAULTS FAIL"
  exit 1
fi

if clocks slow_root; then
  echo "missed: slow root in fce_order"
  cat "$work/slow_root.summary"
  echo "HIERARCHY CLOCKS FAULTS FAIL"
  exit 1
elif grep -q "^HIERARCHY CLOCKS FAIL SS" "$work/slow_root.log"; then
  echo "caught: slow root in fce_order"
  sed 's/^/  /' "$work/slow_root.summary"
  echo "HIERARCHY CLOCKS FAULTS PASS"
else
  echo "no verdict: slow root in fce_order, see $work/slow_root.log"
  echo "HIERARCHY CLOCKS FAULTS FAIL"
  exit 1
fi
