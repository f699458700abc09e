#!/bin/sh
# Plant one fault at a time in a copy of a placed DEF and expect the
# floorplan check to fail on each. Usage: check_floorplan_faults.sh LEVEL DEF LEF...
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

# Rotated macro, color-cache pin on the wrong layer or out of order, broken
# chain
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

plant rotated_macro '0,/(fakeram[0-9a-z_]+ \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)) (N|FN|S|FS) ;/s//\1 E ;/'
plant pin_on_wrong_layer '/^ *- (cc_|pw_|cand_valid)/,/;/s/LAYER M[0-9]/LAYER M7/'
plant pin_out_of_order '/^ *- cc_col_format /,/;/s/(FIXED|PLACED) \( [0-9]+ /\1 ( 2000 /'
plant broken_chain '0,/\( ([^ ]+) SI \)/s//( \1 SE )/'

if [ "$missed" -ne 0 ]; then
  echo "FAULTS FAIL: $missed planted faults were not caught"
  exit 1
fi
echo "FAULTS PASS"
