#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_x_gates.sh : four-state reset check of the routed netlists
# ------------------------------------------------------------------
# Usage: tools/reset_x_gates.sh [TOP_NETLIST LANE_NETLIST OUT]
# The variables TOP_NETLIST, LANE_NETLIST and OUT serve when no
# arguments are given. RESET_X_TIMEOUT bounds the run in seconds.
set -u
export LC_ALL=C
repo=$(cd "$(dirname "$0")/.." && pwd)

top_netlist=$(realpath -m -s "${1:-${TOP_NETLIST:-$repo/build/pnr/top/final/mfsr.v}}")
lane_netlist=$(realpath -m -s "${2:-${LANE_NETLIST:-$repo/build/pnr/lane/final/mfsr_lane.v}}")
out=$(realpath -m -s "${3:-${OUT:-$repo/build/reset_x_gates}}")
time_limit=${RESET_X_TIMEOUT:-300}
cd "$repo"

fail() {
  echo "RESET X GATES FAIL: $*"
  exit 1
}

if ! command -v poppy > /dev/null; then
  fail "poppy not found"
fi
if [ -z "${FLOW_HOME:-}" ]; then
  fail "FLOW_HOME is not set"
fi
if ! [[ $time_limit =~ ^[0-9]+$ ]] || [ "$time_limit" -eq 0 ]; then
  fail "RESET_X_TIMEOUT must be a whole number of seconds above 0"
fi

# The output folder is emptied, so it may hold neither the repository nor the netlists
case "$out/" in
  / | "$repo/" | "$repo/build/" | "$top_netlist"/* | "$lane_netlist"/*)
    fail "unsafe output folder $out" ;;
esac
case "$top_netlist $lane_netlist" in
  "$out"/* | *" $out"/*)
    fail "a netlist lies inside the output folder $out" ;;
esac

kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in "$top_netlist" "$lane_netlist" rtl/macros/fakeram_256x64.v rtl/macros/fakeram7_128x64.v \
            tb/mfsr_ahb_master.sv tests/reset_x/mfsr_reset_x_tb.sv tests/reset_x/mfsr_reset_x_start.sv; do
  [ -s "$file" ] || fail "missing $file"
done
kit_files=$(ls "$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v 2> /dev/null)
[ "$(echo "$kit_files" | grep -c .)" = 5 ] || fail "kit cell models missing in $kit_models"

rm -rf "$out"
mkdir -p "$out/cells"

# ------------------------------------------------------------------
# Cell models for every threshold voltage
# ------------------------------------------------------------------

# The kit models switch in zero time, and so do the clock tree buffers
# with specify blocks off. Each flip-flop output is therefore delayed by
# 20 ps, or a flop deeper in the clock tree would take its neighbour's
# new value at the same edge. Clock gates and logic stay as they are, and
# the netlists' ICGx2 cells take the kit's own model.
for vt in R L SL; do
  for file in $kit_files; do
    name=$(basename "$file" .v)
    awk '
      /^module / { flop = ($2 ~ /^(DFF|SDF)/) }
      flop && /^[ \t]*buf \(QN?, int_fwire_IQN?\);/ { sub(/buf \(/, "buf #0.020 (") }
      { print }
    ' "$file" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$out/cells/${name/RVT/${vt}VT}.v"
  done
done
delayed=$(cat "$out"/cells/asap7sc7p5t_SEQ_*.v | grep -c "buf #0.020")
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the cell models"

# Every cell of both netlists must have a model
cat "$out"/cells/*.v rtl/macros/fakeram_256x64.v rtl/macros/fakeram7_128x64.v "$lane_netlist" |
  sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u > "$out/models.txt"
cat "$top_netlist" "$lane_netlist" |
  sed -n 's/^ *\([A-Za-z_][A-Za-z0-9_]*\) \+[A-Za-z_\\][^ ]* *(.*/\1/p' | sort -u > "$out/cells.txt"
unmodelled=$(comm -23 "$out/cells.txt" "$out/models.txt" | grep -vx module)
[ -z "$unmodelled" ] || fail "no model for $(echo $unmodelled)"

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

{ ls "$out"/cells/*.v
  printf '%s\n' rtl/macros/fakeram_256x64.v rtl/macros/fakeram7_128x64.v "$lane_netlist" "$top_netlist" \
    tb/mfsr_ahb_master.sv tests/reset_x/mfsr_reset_x_tb.sv tests/reset_x/mfsr_reset_x_start.sv; } > "$out/files.f"

start=$(date +%s.%N)
timeout -k 10 "$time_limit" poppy sim -f "$out/files.f" --top mfsr_reset_x_tb --top mfsr_reset_x_start --seed 1 --timescale 1ns/1ps \
  -nospecify --threads 4 --build-threads 4 > "$out/run.log" 2>&1
status=$?
awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "run time %.1f s\n", end - start }' | tee "$out/time.txt"

grep -m 10 "^MISS" "$out/run.log"
if [ $status -eq 124 ]; then
  fail "time-out after $time_limit s (log in $out/run.log)"
fi
if [ $status -eq 0 ] && grep -q "^START control outputs and [1-9][0-9]* SRAMs unknown" "$out/run.log" &&
   [ "$(tail -n 1 "$out/run.log")" = "RESET X PASS" ]; then
  echo "RESET X GATES PASS"
  exit 0
fi
fail "exit $status, log in $out/run.log"
