#!/bin/sh
set -u
work=${1:-build/tb_check/faults}
patched=build/stepping_b/rtl
patched_b1=build/stepping_b1/rtl
rm -rf "$work"
mkdir -p "$work"
status=0

for folder in "$patched" "$patched_b1"; do
  if [ ! -f "$folder/lane_elim.sv" ]; then
    echo "no patched RTL in $folder: run make eco-rtl eco-b1-rtl first"
    echo "BENCH FAULTS FAIL"
    exit 1
  fi
done

# SOURCES
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(*d["files"], *d["bench"]["files"])')
models="scripts/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x256.sv"

# $1 name, $2 RTL folder to copy, then pairs of file and sed expression
make_rtl() {
  name=$1
  from=$2
  shift 2
  cp -R "$from" "$work/$name.rtl"
  while [ $# -gt 1 ]; do
    sed -i "$2" "$work/$name.rtl/$1"
    if cmp -s "$from/$1" "$work/$name.rtl/$1"; then
      echo "not planted: $name in $1"
      echo "BENCH FAULTS FAIL"
      exit 1
    fi
    diff "$from/$1" "$work/$name.rtl/$1" | sed -n "s/^> *//p" | sed "s|^|planted in $name, $1: |"
    shift 2
  done
}

build() {
  name=$1
  files=""
  for file in $sources; do
    case $file in
      rtl/*) file=$work/$name.rtl/${file#rtl/} ;;
    esac
    files="$files $file"
  done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/$name.obj" --cc --main --exe --prefix Vbench \
    --top-module fce_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -Imodel -Itb $models $files > "$work/$name.build.log" 2>&1 &&
  make -s -C "$work/$name.obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/$name.build.log" 2>&1
}

# $1 case, $2 build, $3 message, then the run's plusargs
expect_fail() {
  label=$1
  name=$2
  message=$3
  shift 3
  log=$work/$label.log
  "$work/$name.obj/bench" +verilator+seed+1 "$@" +period_ns=1 > "$log" 2>&1
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'Error' "$log"; then
    echo "missed: $label ($*)"
    status=1
  elif grep -q "$message" "$log"; then
    echo "caught: $label ($*)"
    grep -m1 "$message" "$log" | sed 's/^.*Assertion failed in [^:]*: /  /'
  else
    echo "failed without the expected message: $label ($*), see $log"
    status=1
  fi
}

# $1 build, then the run's plusargs
expect_pass() {
  log=$work/$1.pass.log
  name=$1
  shift
  "$work/$name.obj/bench" +verilator+seed+1 "$@" +period_ns=1 > "$log" 2>&1
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'Error' "$log"; then
    echo "passes unplanted: $name ($*)"
  else
    echo "fails unplanted: $name ($*), see $log"
    status=1
  fi
}

# PLANTED FAULTS
# R3-7: the write-back of a row is offered without waiting for its color beat
# R3-13: a write to REFUSED is also taken as a write-one-to-clear of ERROR
# DR-07: the running result restarts when the previous tile's metadata write
# starts, so rows of tile N that left while N-1 waited are forgotten
# The tracker: a write to the tile one address bit away holds a candidate,
# and a retire of an idle id leaves ERROR.PW_PROTOCOL clear
# Early retire: a retire in the cycle after its own allocate misses the
# allocate's record and is taken as a retire of an idle id
# Stepping B1: EXPAND_ONLY does not reach the lane's tile result
# Fabric reset: the slave's phase keeps its value in reset, so a write met in
# its data phase completes once the reset ends
# Fabric reset: ahb_hreadyout is the ready register alone, so a reset that
# falls in a wait state leaves it low until the next fabric edge
# Fabric reset: STATUS is valid from the first snapshot after the reset, which
# the core can have captured before it took a START met by the reset
# Fabric reset: ahb_hresp keeps its value while the fabric logic is in reset,
# so a reset that falls in an ERROR response leaves it high at the ports
# Fabric reset: the register write ignores the reset and the START request
# rises on the accept itself, so a CTRL write met by the reset in its last
# data cycle still starts a pass
make_rtl stepping_a rtl
make_rtl stepping_b "$patched"
make_rtl checks rtl \
  lane_writeback.sv 's/assign head_ready = hold_valid_q\[read_q\] & (!hold_wait_q\[read_q\] | color_accept);/assign head_ready = hold_valid_q[read_q];/' \
  top_registers.sv 's/(write_index\[2:0\] == INDEX_ERROR)/(write_index[1:0] == INDEX_ERROR[1:0])/'
make_rtl restart "$patched" \
  lane_elim.sv 's/end else if (element_push) begin/end else if (close_done) begin tile_single_q <= 1'"'"'b1; end else if (element_push \& !element_last_q) begin/'
make_rtl tracker rtl \
  order_lane.sv 's/entry_tile\[i\] == cand_tile;/entry_tile[i][15:1] == cand_tile[15:1];/' \
  fce_order.sv 's/: (is_retire \&\& !id_in_use);/: 1'"'"'b0;/'
make_rtl early_retire rtl \
  fce_order.sv 's/assign id_in_use = |(id_hit \& entry_held) || (record_q \&\& record_id_q == request_id);/assign id_in_use = |(id_hit \& entry_held);/'
make_rtl stepping_b1 "$patched_b1"
make_rtl expand_lost "$patched_b1" \
  fce_lane.sv 's/(close_single \& !expand_only_q)/(close_single)/'
make_rtl reset_phase rtl \
  top_ahb_slave.sv '/end else if (!rst_n) begin/,/phase <= PHASE_IDLE;/s/phase <= PHASE_IDLE;/phase <= phase;/'
make_rtl ready_register rtl \
  top_ahb_slave.sv 's/assign ahb_hreadyout = ready_q | !reset_pin_n;/assign ahb_hreadyout = ready_q;/'
make_rtl first_snapshot rtl \
  top_registers.sv 's/end else if ((snapshot_take \&\& snapshot_seen) || core_in_reset) begin/end else if (snapshot_take || core_in_reset) begin/'
make_rtl hresp_in_reset rtl \
  top_ahb_slave.sv '/end else if (!rst_n) begin/,/phase <= PHASE_IDLE;/s/ahb_hresp <= 1'"'"'b0;/;/'
make_rtl start_launch rtl \
  top_ahb_slave.sv 's/assign write_valid = write_strobe \& rst_n;/assign write_valid = write_strobe;/' \
  top_registers.sv 's/end else if (start_take) begin/end else if (start_accept) begin/'

# The builds are slow and single-threaded in their largest file, so they run
# side by side, three at a time, because the memory holds no more. The largest
# file alone takes up to 5 GB to compile.
names="stepping_a stepping_b stepping_b1 checks restart tracker early_retire expand_lost reset_phase ready_register hresp_in_reset first_snapshot start_launch"
count=0
for name in $names; do
  build $name &
  count=$((count + 1))
  if [ $((count % 3)) -eq 0 ]; then
    wait
  fi
done
wait
for name in $names; do
  if [ ! -x "$work/$name.obj/bench" ]; then
    echo "no build: $name, see $work/$name.build.log"
    echo "BENCH FAULTS FAIL"
    exit 1
  fi
done

expect_pass stepping_a +test=partial
expect_pass stepping_a +test=ahb,retire
expect_pass stepping_a +test=end_stall,tracker_order
expect_pass stepping_b +test=single_backpressure +stepping=b
expect_pass stepping_b +test=workload +stepping=b
expect_pass stepping_a +test=early_retire
expect_pass stepping_b1 +test=expand_only,expand_reset +stepping=b1
expect_pass stepping_a +test=fabric_reset
expect_pass stepping_a +test=fabric_reset_ready,fabric_reset_start
expect_pass stepping_b +test=fabric_reset_ready,fabric_reset_start +stepping=b
expect_pass stepping_b1 +test=fabric_reset_ready,fabric_reset_start +stepping=b1
expect_fail row_order checks "before its color beat was accepted" +test=partial
expect_fail read_only_writes checks "after writes to read-only registers" +test=ahb
expect_fail held_tile tracker "for writes pending to other tiles" +test=end_stall,tracker_order
expect_fail idle_retire tracker "after a retire of an idle id" +test=ahb,retire
expect_fail single_restart restart "metadata read of" +test=single_backpressure +stepping=b
expect_fail b_bench_on_a stepping_a "metadata read of" +test=single +stepping=b
expect_fail a_bench_on_b stepping_b "metadata read of" +test=workload
expect_fail early_retire early_retire "after a retire in cycle 1 after its own allocate" +test=early_retire
expect_fail expand_lost expand_lost "metadata read of" +test=expand_only +stepping=b1
expect_fail b1_bench_on_b stepping_b "ID version reads 1" +test=expand_only +stepping=b1
expect_fail late_format_write reset_phase "landed after the reset" +test=fabric_reset
expect_fail ready_at_power_up ready_register "with fabric_rst_n low" +test=fabric_reset_ready
expect_fail ready_in_wait_state ready_register "1 ps after fabric_rst_n fell" +test=fabric_reset_ready +verilator+error+limit+10
expect_fail error_response_reset hresp_in_reset "after fabric_rst_n fell in the" +test=fabric_reset_ready
expect_fail busy_before_start first_snapshot "STATUS.BUSY read 0 at" +test=fabric_reset_start
expect_fail start_in_data_phase start_launch "the START ran after" +test=fabric_reset_start

if [ $status -eq 0 ]; then
  echo "BENCH FAULTS PASS"
else
  echo "BENCH FAULTS FAIL"
fi
exit $status
