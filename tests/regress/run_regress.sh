#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_regress.sh : builds and runs the full-frame regression
# ------------------------------------------------------------------
# Usage: tests/regress/run_regress.sh [plusargs]
#        REGRESS_ROWS (540), REGRESS_SEED (1), REGRESS_TIMEOUT in seconds
#        (2400), REGRESS_TAG names the log, START_SEED (7) the initial state.
set -u
cd "$(dirname "$0")/../.."

rows=${REGRESS_ROWS:-540}
seed=${REGRESS_SEED:-1}
limit=${REGRESS_TIMEOUT:-2400}
build=build/regress/verilator
log=$build/${REGRESS_TAG:-regress_rows${rows}_seed${seed}}.log
mkdir -p "$build"
rm -f "$log"

# RTL under test
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
rtl_tree=$(git rev-parse --short HEAD:rtl 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain -- rtl model tb tests/cases tests/regress 2>/dev/null)" ]; then
  commit="$commit with local changes"
fi
echo "regress: commit $commit, rtl tree $rtl_tree, rows $rows, seed $seed, time limit $limit s"

# Build, with the testbench's simulator settings
design_files="$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv rtl/macros/*.v \
                tests/models/ICGx2_ASAP7_75t_R.v 2>/dev/null | tr '\n' ' ')"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --top-module mfsr_frame_tb --Mdir "$build/obj" \
  $design_files $(cat tests/regress/files.f) > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/Vmfsr_frame_tb" ]; then
  grep -m 20 "%Error" "$build/build.log"
  echo "REGRESS FAIL: build (log in $build/build.log)"
  exit 1
fi

# Run on one thread, from a random initial state
start=$(date +%s.%N)
timeout "$limit" "$build/obj/Vmfsr_frame_tb" +rows="$rows" +seed="$seed" "$@" \
  +verilator+rand+reset+2 +verilator+seed+"${START_SEED:-7}" +period_ns=0.869 > "$log" 2>&1
status=$?
seconds=$(printf "%.0f" "$(echo "$(date +%s.%N) - $start" | bc)")

grep -h "^REGRESS \|^FIGURE \|^MISS " "$log" | head -n 30
last=$(grep -v "^- \|^\[.*\] %Error\|^%Error\|Aborting" "$log" | tail -n 1)
if [ $status -eq 124 ]; then
  reason="time-out after $limit s"
elif grep -q "^REGRESS FAIL" "$log"; then
  reason="the testbench found misses"
elif [ $status -ne 0 ]; then
  reason="exit status $status"
elif [ "$last" != "REGRESS PASS" ]; then
  reason="no pass line"
elif ! grep -q "^FIGURE pixels_per_kcycle [0-9]" "$log"; then
  reason="no throughput figure"
else
  reason=""
fi

if [ -z "$reason" ]; then
  echo "REGRESS PASS: rows $rows, wall time $seconds s (log in $log)"
  exit 0
fi
echo "REGRESS FAIL: $reason, wall time $seconds s (log in $log)"
exit 1
