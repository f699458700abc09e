#!/bin/sh
set -u
work=$1
shift
rm -rf "$work"
mkdir -p "$work"

# Clearing write wins over an event on its edge
sed 's/error_bits <= (error_bits & ~error_clear) | error_set;/error_bits <= (error_bits | error_set) \& ~error_clear;/' \
  rtl/top_registers.sv > "$work/top_registers.sv"
if cmp -s rtl/top_registers.sv "$work/top_registers.sv"; then
  echo "not planted: clear wins over a new event"
  echo "UNIT FAULTS FAIL"
  exit 1
fi
diff rtl/top_registers.sv "$work/top_registers.sv" | sed -n 's/^> *//p' | sed 's/^/planted: /'

files=""
for file in "$@"; do
  if [ "$file" = rtl/top_registers.sv ]; then
    file=$work/top_registers.sv
  fi
  files="$files $file"
done

# Every bit must fail on the clear at the event's edge, and nowhere else
if tools/unit.sh "$work" registers_w1c_tb $files > "$work/check.log"; then
  echo "missed: clear wins over a new event"
  echo "UNIT FAULTS FAIL"
  exit 1
fi
log=$work/registers_w1c_tb.log
caught=$(grep -c 'UNIT FAIL [A-Z_]*, clear 0 edge(s) from the event' "$log")
failures=$(grep -c 'UNIT FAIL [A-Z_]' "$log")
if [ "$caught" -eq 4 ] && [ "$failures" -eq 4 ]; then
  echo "caught: clear wins over a new event, on each of the 4 ERROR bits"
  grep -o 'UNIT FAIL [A-Z_].*' "$log" | sed 's/^/  /'
  echo "UNIT FAULTS PASS"
else
  echo "no verdict: clear wins over a new event, $caught of 4 bits caught at the edge, $failures failures, see $log"
  echo "UNIT FAULTS FAIL"
  exit 1
fi
