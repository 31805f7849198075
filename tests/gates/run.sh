#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : lane clock gate check, activity and refused faults
# ------------------------------------------------------------------
# Usage: tests/gates/run.sh            workload run, gate check and open shares
#        tests/gates/run.sh --fails    each fault below, and every gate held
#                                      open, must be refused
set -u
cd "$(dirname "$0")/../.."

out=build/gates
mkdir -p "$out"

design_files() {
  ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv rtl/macros/*.v tests/models/ICGx2_ASAP7_75t_R.v
}

# build NAME LANE_FILE: the testbench with the gate check, with LANE_FILE
# in place of rtl/lane/mfsr_lane.sv
build() {
  local name=$1 lane=$2 files
  files=$(design_files | sed "s|^rtl/lane/mfsr_lane.sv\$|$lane|")
  verilator --binary --timing -j "${JOBS:-3}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module mfsr_tb --Mdir "$out/$name/obj" \
    $files $(cat tb/files.f) > "$out/$name/build.log" 2>&1
  if [ ! -x "$out/$name/obj/Vmfsr_tb" ]; then
    grep -m 10 "%Error" "$out/$name/build.log"
    echo "GATE CHECK FAIL: $name does not build (log in $out/$name/build.log)"
    exit 1
  fi
}

run() {
  local name=$1
  shift
  timeout 120 "$out/$name/obj/Vmfsr_tb" "$@" +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.952 \
    > "$out/$name/run.log" 2>&1
}

# The workload's open shares may not pass these bounds, so that a gate
# held open fails as well as one closed too early. They lie a few points
# above the shares measured when the gates were added.
WRITER_BOUND=15
FETCH_BOUND=99
DATAPATH_BOUND=70

# shares NAME: open shares of the workload run of build NAME, summed over
# the lanes, against the bounds
shares() {
  awk -v writer_bound=$WRITER_BOUND -v fetch_bound=$FETCH_BOUND -v datapath_bound=$DATAPATH_BOUND '
    /^GATES .* merge [0-9]+ lane/ {
      merge += $4; lane += $6; writer += $8; fetch += $10; datapath += $12; lanes++ }
    END {
      if (lanes != 6 || lane == 0) { print "GATE CHECK FAIL: expected the counts of 6 lanes, found " lanes; exit 1 }
      w = 100 * writer / lane; f = 100 * fetch / lane; d = 100 * datapath / lane
      printf "all lanes: lane %.1f%% of merge cycles; writer %.1f%%, fetch %.1f%%, datapath %.1f%% of lane cycles\n",
             100 * lane / merge, w, f, d
      if (w > writer_bound || f > fetch_bound || d > datapath_bound) {
        printf "GATE CHECK FAIL: open shares over the bounds of %d%%, %d%% and %d%%\n", writer_bound, fetch_bound, datapath_bound
        exit 1
      } }' "$out/$1/run.log"
}

# ------------------------------------------------------------------
# Faults: one enable term taken out of each gate
# ------------------------------------------------------------------

# Each entry is a name, the unit that the check must name, the run that
# shows the fault, and a sed expression applied to a copy of the lane. The
# fetcher's write_valid term has no fault: buffer writes happen only in an
# open unit, while the fetcher is busy, so no run can tell it missing.
faults=(
  "writer_row_start|strip writer|+test=workload|s/ || unit_done || row_start\$/ || unit_done/"
  "writer_error_pulses|strip writer|+test=order|s/ || order_error || header_error || framing_error;/;/"
  "fetch_unit_start|window fetcher|+test=workload|s/fetch_busy || unit_start || unit_done/fetch_busy || unit_done/"
  "fetch_last_row|window fetcher|+test=workload|s/ || unit_done || win_valid || write_valid;/ || write_valid;/"
  "datapath_active|kernel unit and accumulator|+test=workload|s/ || win_valid || datapath_active;/ || win_valid;/"
  "datapath_reset|kernel unit and accumulator|+test=workload|s/datapath_enable = gates_held || /datapath_enable = /"
)

if [ "${1:-}" = "--fails" ]; then
  status=0
  for fault in "${faults[@]}"; do
    IFS='|' read -r name unit plusargs expression <<< "$fault"
    mkdir -p "$out/$name"
    sed "$expression" rtl/lane/mfsr_lane.sv > "$out/$name/mfsr_lane.sv"
    if cmp -s rtl/lane/mfsr_lane.sv "$out/$name/mfsr_lane.sv"; then
      echo "GATE CHECK FAIL: fault $name changed nothing in the lane"
      status=1
      continue
    fi
    build "$name" "$out/$name/mfsr_lane.sv"
    if run "$name" $plusargs; then
      echo "GATE CHECK FAIL: fault $name was not refused"
      status=1
    elif ! grep -q "^MISS gate $unit:" "$out/$name/run.log"; then
      echo "GATE CHECK FAIL: fault $name failed without a gate miss of the $unit"
      grep -m 3 "^MISS" "$out/$name/run.log"
      status=1
    else
      echo "refused $name: $(grep -m 1 "^MISS gate" "$out/$name/run.log")"
    fi
  done

  # Every gate held open changes no output, and only the bounds see it
  name=held_open
  mkdir -p "$out/$name"
  sed "s/assign gates_held = .*/assign gates_held = 1'b1;/" rtl/lane/mfsr_lane.sv > "$out/$name/mfsr_lane.sv"
  build "$name" "$out/$name/mfsr_lane.sv"
  run "$name" +test=workload +gate_report
  if ! grep -q "^BENCH PASS" "$out/$name/run.log"; then
    echo "GATE CHECK FAIL: fault $name failed in the testbench, not at the bounds"
    status=1
  elif shares "$name" > "$out/$name/shares.txt"; then
    echo "GATE CHECK FAIL: fault $name was not refused"
    status=1
  else
    echo "refused $name: $(tail -n 1 "$out/$name/shares.txt")"
  fi

  if [ $status -ne 0 ]; then
    exit 1
  fi
  echo "GATE CHECK FAILS PASS: every fault was refused"
  exit 0
fi

# ------------------------------------------------------------------
# Workload with the gate report
# ------------------------------------------------------------------

mkdir -p "$out/clean"
build clean rtl/lane/mfsr_lane.sv
run clean +test=workload +gate_report
status=$?
grep -m 10 "^MISS" "$out/clean/run.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/clean/run.log"; then
  echo "GATE CHECK FAIL (log in $out/clean/run.log)"
  exit 1
fi
grep "^GATES .* of lane cycles" "$out/clean/run.log" | sed 's/^GATES mfsr_tb.dut.\(u_lane[0-9]\).u_gate_check/\1/'
shares clean || exit 1
echo "GATE CHECK PASS"
