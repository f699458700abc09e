#!/bin/sh
set -u
out=$1
top=$2
shift 2
mkdir -p "$out"

poppy sim --top "$top" --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 4 "$@" > "$out/$top.log" 2>&1
status=$?

grep -E "^UNIT |checks: [0-9]+ passed" "$out/$top.log" | head -40
if [ "$status" -ne 0 ] || grep -q 'UNIT FAIL' "$out/$top.log" || ! grep -qx 'UNIT PASS' "$out/$top.log"; then
  grep -m8 -iE 'error|fatal' "$out/$top.log"
  echo "UNIT FAIL: $top, exit code $status, see $out/$top.log"
  exit 1
fi
echo "UNIT PASS: $top"
