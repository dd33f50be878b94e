#!/bin/bash
# Build the bench with the port faults and run the drain runs with each fault
set -eu
HERE=$(cd $(dirname $0) && pwd)
ROOT=$(cd $HERE/../../.. && pwd)
OUT=$ROOT/build/cases/drain_review
mkdir -p $OUT
cd $ROOT
PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
RTL_FILES=$(jq -r '.files[]' design.json)
BENCH_FILES=$(jq -r '.bench.files[]' design.json)
rm -rf $OUT/obj $OUT/models
tclsh scripts/sim_models.tcl $PLATFORM_DIR $OUT/models $RTL_FILES > /dev/null
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
  --top-module tahoua_rpe_tb -Mdir $OUT/obj -o bench \
  $OUT/models/*.v $RTL_FILES $BENCH_FILES $HERE/drain_fault.sv > $OUT/build.log 2>&1 || { tail -n 30 $OUT/build.log; exit 1; }
while read -r test fault at; do
  log=$OUT/$test.$fault.log
  $OUT/obj/bench +verilator+seed+1 +test=$test +fault=$fault +fault_at=$at +period_ns=1.25 > $log 2>&1 || true
  echo "== $test $fault at fetch $at: $(grep -E '^BENCH (PASS|FAIL)' $log | tail -n 1)"
  grep -E '^(FAULT|ERROR)' $log | head -n 4
done <<'LIST'
drain_jump delay 27
drain_jump drop 27
drain_edge delay 100
drain_edge drop 100
drain_width delay 60
drain_width drop 60
drain_horizon drop 100
drain_horizon delay 100
drain_lag drop 100
LIST
