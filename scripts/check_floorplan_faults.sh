#!/bin/sh
set -u
level=$1
def=$2
shift 2
lefs=""
for lef in "$@"; do
  lefs="$lefs --lef $lef"
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# A clean copy must pass
if ! python3 "$(dirname "$0")/check_floorplan.py" "$level" "$def" $lefs > "$work/clean.log"; then
  grep FAIL "$work/clean.log"
  echo "FAULTS FAIL: the clean layout does not pass"
  exit 1
fi

missed=0

# Rotated macro, color-cache pin on the wrong layer, out of order or off its
# track, broken chain
plant() {
  name=$1
  expression=$2
  sed -E "$expression" "$def" > "$work/$name.def"
  if cmp -s "$def" "$work/$name.def"; then
    echo "not planted: $name"
    missed=$((missed + 1))
  elif python3 "$(dirname "$0")/check_floorplan.py" "$level" "$work/$name.def" $lefs > "$work/$name.log"; then
    echo "missed: $name"
    missed=$((missed + 1))
  else
    echo "caught: $name ($(grep -m1 FAIL "$work/$name.log"))"
  fi
}

# COLOR-CACHE PIN OFF ITS TRACK
# The pin moves one M3 track (36 nm) east. It is the last M3 pin west of a
# pair of supply straps, so order, pitch and strap clearance still hold and
# only the track rule sees the move.
if [ "$level" = fce_top ]; then
  pin='cc2_rdata\[31\]'
else
  pin='cc_rdata\[31\]'
fi
pin_x=$(sed -n -E "/^ *- $pin /,/;/s/.*(FIXED|PLACED) \( ([0-9]+) .*/\2/p" "$def")
plant pin_off_track "/^ *- $pin /,/;/s/(FIXED|PLACED) \( ${pin_x:-none} /\1 ( $((${pin_x:-0} + 36)) /"

# PIN SLOTS
# A wire planted on a slot's track, a slot left without its blockage, and a
# pin moved onto a slot. At the top the wire goes under lane 0's first slot.
if [ "$level" = fce_top ]; then
  slot=$(python3 -c 'import tomllib; r = tomllib.load(open("scripts/floorplan_rules.toml", "rb"))["fce_top"]; print(r["partition_pin_slots"][0]["x"])')
  origin=$(grep -m1 -E '^ *- u_lane0 fce_lane ' "$def" | sed -E 's/.*(PLACED|FIXED) \( ([0-9]+) ([0-9]+) \).*/\2 \3/')
  x=$(python3 -c "print(round($slot * 1000) + ${origin% *})")
  y=${origin#* }
  plant top_wire_on_slot "/^NETS/,/^END NETS/s/^( *- _00001_ .*)\+ USE SIGNAL/\1+ ROUTED M3 ( $x $((y - 4000)) ) ( * $((y - 1000)) ) + USE SIGNAL/"
  plant top_slot_unblocked "/^ *- LAYER M3 RECT \( $((x - 27)) /d"
else
  plant rotated_macro '0,/(fakeram[0-9a-z_]+ \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)) (N|FN|S|FS) ;/s//\1 E ;/'
  plant pin_on_wrong_layer '/^ *- (cc_|pw_|cand_valid)/,/;/s/LAYER M[0-9]/LAYER M7/'
  plant pin_out_of_order '/^ *- cc_col_format /,/;/s/(FIXED|PLACED) \( [0-9]+ /\1 ( 2000 /'
  plant broken_chain '0,/\( ([^ ]+) SI \)/s//( \1 SE )/'
  slot=$(python3 -c 'import tomllib; r = tomllib.load(open("scripts/floorplan_rules.toml", "rb"))["fce_lane"]; print(round(r["pin_slots"][0]["x"] * 1000))')
  plant wire_on_slot "/^NETS/,/^END NETS/s/^( *- _00001_ .*)\+ USE SIGNAL/\1+ ROUTED M3 ( $slot 100 ) ( * 1500 ) + USE SIGNAL/"
  plant slot_unblocked "/^ *- LAYER M3 RECT \( $((slot - 27)) 0 \)/d"
  plant pin_on_slot "/^ *- cfg_fmask_base\[3\] /,/;/s/(FIXED|PLACED) \( [0-9]+ /\1 ( $slot /"
fi

if [ "$missed" -ne 0 ]; then
  echo "FAULTS FAIL: $missed planted faults were not caught"
  exit 1
fi
echo "FAULTS PASS"
