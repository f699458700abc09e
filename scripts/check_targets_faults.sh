#!/bin/sh
set -u
work=$1
shift
lefs=""
for lef in "$@"; do
  lefs="$lefs --lef $lef"
done
check=$(dirname "$0")/check_targets.py
rm -rf "$work"
mkdir -p "$work"
missed=0

# A damaged copy of a level's DEF goes with a copy of its sign-off report
# that names the copy's digest, so that only the planted fault can fail
plant() {
  name=$1
  level=$2
  rule=$3
  python3 - "build/signoff/$level/report.json" "$work/$name.def" "$work/$name.json" "build/$level/final.def" <<'EOF'
import hashlib
import json
import sys

source, planted, target, key = sys.argv[1:]
report = json.load(open(source))
report["inputs"][key] = hashlib.sha256(open(planted, "rb").read()).hexdigest()
json.dump(report, open(target, "w"))
EOF
  python3 "$check" "signoff/$level.toml" $lefs > "$work/$name.clean.log"
  python3 "$check" "signoff/$level.toml" $lefs --def "$work/$name.def" --report "$work/$name.json" > "$work/$name.log"
  if cmp -s "build/$level/final.def" "$work/$name.def"; then
    echo "not planted: $name"
    missed=$((missed + 1))
  elif ! grep -q "^PASS  $rule" "$work/$name.clean.log"; then
    echo "no clean pass of '$rule' before $name"
    missed=$((missed + 1))
  elif grep -q "^FAIL  $rule" "$work/$name.log"; then
    echo "caught: $name ($(grep -m1 "^FAIL  $rule" "$work/$name.log"))"
  else
    echo "missed: $name"
    missed=$((missed + 1))
  fi
}

# Second metadata SRAM 15 um higher, which opens an empty channel above the first
sed -E '/u_meta\.u_ram fakeram_256x64/s/\( 540 43488 \)/( 540 58488 )/' build/fce_lane/final.def > "$work/wide_channel.def"
plant wide_channel fce_lane "plain channel"

# Every second standard cell gone
awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && /_ASAP7_75t_/ && !/FILLER|DECAP|TAPCELL/ && (++count % 2) { next } { print }' \
  build/fce_lane/final.def > "$work/sparse_cells.def"
plant sparse_cells fce_lane "utilization"

# An M3 wire of the first routed net across the monitor's keep-out
awk '/^NETS/ { nets = 1 } nets && !done && /^ *\+ ROUTED M[0-9]/ { print; print "      NEW M3 ( 262000 10000 ) ( 262000 30000 )"; done = 1; next } { print }' \
  build/fce_top/final.def > "$work/keepout_wire.def"
plant keepout_wire fce_top "no signal wire"

if [ "$missed" -ne 0 ]; then
  echo "TARGETS FAULTS FAIL: $missed planted faults were not caught"
  exit 1
fi
echo "TARGETS FAULTS PASS"
