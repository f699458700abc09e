#!/bin/sh
set -u
out=$1
shift
mkdir -p "$out"

poppy sim --top fce_xcheck_tb --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 4 "$@" > "$out/xcheck.log" 2>&1
status=$?

grep -E "^XCHECK " "$out/xcheck.log" | head -25
if [ "$status" -ne 0 ] || grep -q '^XCHECK FAIL' "$out/xcheck.log" || ! grep -qx 'XCHECK PASS' "$out/xcheck.log"; then
  echo "XCHECK FAIL: exit code $status, see $out/xcheck.log"
  exit 1
fi
