#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_bench.sh : builds the testbench in Verilator and runs it
# ------------------------------------------------------------------
# Usage: tests/run_bench.sh ['+test=NAME +seed=N' ...]   (default: every run)
#        DESIGN_FILES="a.sv b.sv" replaces the design file list,
#        START_SEED=N picks another random initial state,
#        BENCH_JOBS=N sets the build threads (default 4), and
#        BENCH_DIR=DIR the build folder.
set -u
cd "$(dirname "$0")/.."

build=${BENCH_DIR:-build/bench/verilator}
mkdir -p "$build"

runs=("+test=workload" "+test=edges +seed=1" "+test=edges +seed=2" "+test=bands +seed=1"
      "+test=bands +seed=2" "+test=order" "+test=disable" "+test=stall" "+test=resets"
      "+test=reset_min" "+test=errors" "+test=errors +period_ns=5.0" "+test=tile_edges +seed=1" "+test=tile_edges +seed=2"
      "+test=ahb_error")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Design files
if [ -z "${DESIGN_FILES:-}" ]; then
  DESIGN_FILES="$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv rtl/macros/*.v \
                  tests/models/ICGx2_ASAP7_75t_R.v 2>/dev/null | tr '\n' ' ')"
fi

# Build
verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --top-module mfsr_tb --Mdir "$build/obj" \
  $DESIGN_FILES $(cat tb/files.f) > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vmfsr_tb" ]; then
  grep -m 20 "%Error" "$build/build.log"
  echo "BUILD FAIL (log in $build/build.log)"
  exit 1
fi

# Runs, from random start states. tb/files.f binds the window fetcher
# checks into the RTL, and +fetch_checks fails a run that lacks them.
failed=0
start_all=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  timeout 120 "$build/obj/Vmfsr_tb" $plusargs +verilator+rand+reset+2 +verilator+seed+"${START_SEED:-7}" \
    +fetch_checks +period_ns=0.869 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- \|^\[.*\] %Error\|^%Error\|Aborting" "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf "%-22s %-4s %6.1f s  %s\n" "$name" "$verdict" "$seconds" \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
printf "total %.1f s\n" "$(echo "$(date +%s.%N) - $start_all" | bc)"
exit $failed
