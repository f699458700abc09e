#!/bin/sh
set -u
work=$1
shift
mkdir -p "$work"

# Output valid of the lanes' skid buffers without its reset
sed '/out_valid_q <= 1.b0;/d' rtl/lane_skid.sv > "$work/lane_skid.sv"
if cmp -s rtl/lane_skid.sv "$work/lane_skid.sv"; then
  echo "not planted: skid valid without reset"
  echo "XCHECK FAULTS FAIL"
  exit 1
fi

files=""
for file in "$@"; do
  if [ "$file" = rtl/lane_skid.sv ]; then
    file=$work/lane_skid.sv
  fi
  files="$files $file"
done

if tools/xcheck.sh "$work" $files > "$work/check.log"; then
  echo "missed: skid valid without reset"
  echo "XCHECK FAULTS FAIL"
  exit 1
elif grep -q '^XCHECK FAIL: .* unknown at' "$work/check.log"; then
  echo "caught: skid valid without reset"
  grep -m4 '^XCHECK FAIL' "$work/check.log" | sed 's/^/  /'
  echo "XCHECK FAULTS PASS"
else
  echo "no verdict: skid valid without reset, see $work/check.log"
  echo "XCHECK FAULTS FAIL"
  exit 1
fi
