#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : lane clock gate check, activity and refused faults
# ------------------------------------------------------------------
# Usage: tests/gates/run.sh            workload run, gate check, open shares
#                                      and every clock gate in shift
#        tests/gates/run.sh --fails    each fault below, and each unit gate
#                                      held open, must be refused
#        GATES_DIR=DIR sets the build folder, JOBS=N the build threads
set -u
cd "$(dirname "$0")/../.."

out=${GATES_DIR:-build/gates}
mkdir -p "$out"

design_files() {
  ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv rtl/macros/*.v tests/models/ICGx2_ASAP7_75t_R.v
}

# build NAME [COPY ...]: the testbench with the gate check, with each COPY
# in place of the lane file of the same name. SHIFT=1 builds the shift
# bench instead.
build() {
  local name=$1 top=mfsr_tb bench files copy
  shift
  bench=$(cat tb/files.f)
  if [ "${SHIFT:-0}" = 1 ]; then
    top=mfsr_gate_shift_tb
    bench="tests/gates/mfsr_gate_shift_probe.sv tests/gates/mfsr_gate_shift_tb.sv"
  fi
  files=$(design_files)
  for copy in "$@"; do
    files=$(echo "$files" | sed "s|^rtl/lane/$(basename "$copy")\$|$copy|")
    if ! echo "$files" | grep -qx "$copy"; then
      echo "GATE CHECK FAIL: $name replaces $(basename "$copy"), which is no lane file"
      exit 1
    fi
  done
  mkdir -p "$out/$name"
  rm -f "$out/$name/obj/V$top"
  verilator --binary --timing -j "${JOBS:-3}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module $top --Mdir "$out/$name/obj" \
    $files $bench > "$out/$name/build.log" 2>&1
  if [ ! -x "$out/$name/obj/V$top" ]; then
    grep -m 10 "%Error" "$out/$name/build.log"
    echo "GATE CHECK FAIL: $name does not build (log in $out/$name/build.log)"
    exit 1
  fi
}

run() {
  local name=$1
  shift
  timeout 120 "$out/$name/obj/Vmfsr_tb" "$@" +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.869 \
    > "$out/$name/run.log" 2>&1
}

run_shift() {
  timeout 60 "$out/$1/obj/Vmfsr_gate_shift_tb" +verilator+rand+reset+2 +verilator+seed+7 \
    > "$out/$1/run.log" 2>&1
}

# The workload's open shares may not pass these bounds, so that a gate
# held open fails as well as one closed too early. They lie a few points
# above the shares measured with the registered writer and fetcher
# enables. The sample bound holds for each of the eight sample SRAM gates.
WRITER_BOUND=15
FETCH_BOUND=99
DATAPATH_BOUND=70
SAMPLE_BOUND=6
RECORD_BOUND=5

# shares NAME: open shares of the workload run of build NAME, summed over
# the lanes, against the bounds
shares() {
  awk -v writer_bound=$WRITER_BOUND -v fetch_bound=$FETCH_BOUND -v datapath_bound=$DATAPATH_BOUND \
      -v sample_bound=$SAMPLE_BOUND -v record_bound=$RECORD_BOUND '
    /^GATES .* merge [0-9]+ lane/ {
      merge += $4; lane += $6; writer += $8; fetch += $10; datapath += $12; lanes++ }
    /^GATES .* sram edges / {
      if (NF != 23 || $14 != "writes") { print "GATE CHECK FAIL: unparsed line: " $0; bad = 1; next }
      for (k = 0; k < 9; k++) {
        if ($(5 + k) !~ /^[0-9]+$/ || $(15 + k) !~ /^[0-9]+$/) { print "GATE CHECK FAIL: unparsed line: " $0; bad = 1; next }
        edges[k] += $(5 + k); writes[k] += $(15 + k)
      }
      srams++ }
    END {
      if (bad) exit 1
      if (lanes != 6 || srams != 6 || lane == 0) {
        print "GATE CHECK FAIL: expected the counts of 6 lanes, found " lanes " and SRAM counts of " srams; exit 1 }
      w = 100 * writer / lane; f = 100 * fetch / lane; d = 100 * datapath / lane
      printf "all lanes: lane %.1f%% of merge cycles; writer %.1f%%, fetch %.1f%%, datapath %.1f%% of lane cycles\n",
             100 * lane / merge, w, f, d
      printf "SRAM gate             open   write\n"
      for (k = 0; k < 9; k++) {
        open_share[k] = 100 * edges[k] / lane; total += open_share[k]
        if (k < 8 && open_share[k] > sample_bound || k == 8 && open_share[k] > record_bound) over = 1
        printf "%-20s %5.2f%% %5.2f%%\n", (k < 8 ? "g_sample[" k "]" : "u_record_clock_gate"), open_share[k],
               100 * writes[k] / lane
      }
      printf "mean of nine         %5.2f%%\n", total / 9
      if (w > writer_bound || f > fetch_bound || d > datapath_bound) {
        printf "GATE CHECK FAIL: open shares over the bounds of %d%%, %d%% and %d%%\n", writer_bound, fetch_bound, datapath_bound
        exit 1
      }
      if (over) {
        printf "GATE CHECK FAIL: SRAM gate open shares over the bounds of %d%% for each sample SRAM and %d%% for the record SRAM\n",
               sample_bound, record_bound
        exit 1
      } }' "$out/$1/run.log"
}

# ------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------

# Every instance of the gate wrapper reports one line. Each of the 6 lane
# gates, 18 unit gates and 54 SRAM gates must pass the clock in every
# shift cycle with its functional enable low, and pass none in the cycles
# with scan_en low.
shift_gates() {
  awk '
    /^SHIFT BENCH DONE: / {
      if (NF != 12 || $4 !~ /^[0-9]+$/ || $9 !~ /^[0-9]+$/) { print "GATE CHECK FAIL: unparsed line: " $0; bad = 1; next }
      shift = $4; closed = $9; done = 1; next }
    /^SHIFT BENCH / { next }
    /^SHIFT / {
      if (NF != 12 || $3 != "shift" || $5 != "edges" || $7 != "enable_low" || $9 != "closed" || $11 != "closed_edges") {
        print "GATE CHECK FAIL: unparsed line: " $0; bad = 1; next }
      gate = $2
      if (gate ~ /^u_lane_gate[0-5]$/) lane++
      else if (gate ~ /^u_lane[0-5]\.u_(writer|fetch|datapath)_gate$/) unit++
      else if (gate ~ /^u_lane[0-5]\.u_memory\.(g_sample\[[0-7]\]\.u_clock_gate|u_record_clock_gate)$/) sram++
      else { print "GATE CHECK FAIL: clock gate " gate " is not in the list of the check"; bad = 1; next }
      if (seen[gate]++) { print "GATE CHECK FAIL: clock gate " gate " reported twice"; bad = 1 }
      cycles[gate] = $4; edges[gate] = $6; low[gate] = $8; closed_cycles[gate] = $10; closed_edges[gate] = $12
      next }
    END {
      if (bad) exit 1
      if (!done || shift == 0) { print "GATE CHECK FAIL: the shift bench did not finish"; exit 1 }
      if (lane != 6 || unit != 18 || sram != 54) {
        print "GATE CHECK FAIL: expected 6 lane, 18 unit and 54 SRAM clock gates in shift, found " lane ", " unit " and " sram; exit 1 }
      for (gate in seen) {
        if (cycles[gate] != shift || edges[gate] != shift) {
          print "GATE CHECK FAIL: " gate " passed " edges[gate] " clock edges in " cycles[gate] " of " shift " shift cycles"; bad = 1 }
        else if (low[gate] != shift) {
          print "GATE CHECK FAIL: " gate " had its functional enable high in " shift - low[gate] " shift cycles, so scan_en alone was not shown to open it"; bad = 1 }
        if (closed_cycles[gate] != closed || closed_edges[gate] != 0) {
          print "GATE CHECK FAIL: " gate " passed " closed_edges[gate] " clock edges in " closed_cycles[gate] " cycles with scan_en low"; bad = 1 }
      }
      if (bad) exit 1
      printf "shift: 6 lane, 18 unit and 54 SRAM clock gates passed the clock in each of %d cycles with scan_en high and every functional enable low, and none in the %d cycles with scan_en low\n", shift, closed
      print "shift: scan chains are stitched in the layout, so this RTL run checks clock passing only" }' "$out/$1/run.log"
}

# ------------------------------------------------------------------
# Faults planted in copies of the lane files
# ------------------------------------------------------------------

# Each entry is a name, the start of the miss that the check must print,
# the run that shows the fault, the lane file and a sed expression applied
# to a copy of it. The writer and fetcher faults take a term out of the
# next-cycle enable, and the reset fault needs a lane reset after the
# first. Two fetcher terms have no fault, because no run can tell them
# missing. Buffer writes happen only in an open unit, while the fetcher is
# busy, which covers write_valid. The three ignored words of a header beat
# come right behind the header, and in every run their pops cover
# unit_start.
faults=(
  "writer_queue|strip writer:|+test=workload|mfsr_lane.sv|s/ || head_may_pop || / || /"
  "writer_word_pop|strip writer:|+test=workload|mfsr_lane.sv|s/ || word_pop || write_valid\$/ || write_valid/"
  "writer_row_end|strip writer:|+test=workload|mfsr_lane.sv|s/ || unit_start || row_end;/ || unit_start;/"
  "fetch_word_pop|window fetcher:|+test=workload|mfsr_lane.sv|s/ || unit_start || word_pop || write_valid;/ || unit_start || write_valid;/"
  "enable_reset|strip writer:|+test=resets|mfsr_lane.sv|s/gates_held_next = !merge_rst_n || /gates_held_next = /"
  "datapath_active|kernel unit and accumulator:|+test=workload|mfsr_lane.sv|s/ || win_valid || datapath_active;/ || win_valid;/"
  "datapath_reset|kernel unit and accumulator:|+test=workload|mfsr_lane.sv|s/datapath_enable = gates_held || /datapath_enable = /"
  "sram_closed|sram g_sample[5]: 0 clock edges while ce was high|+test=workload|mfsr_strip_memory.sv|s/\.enable      (access),/.enable      (access \&\& k != 5),/"
  "record_closed|sram u_record_clock_gate: 0 clock edges while ce was high|+test=workload|mfsr_strip_memory.sv|s/\.enable      (record_access),/.enable      (1'b0),/"
  "sram_next_enable|sram g_sample[|+test=workload|mfsr_strip_memory.sv|s/\.enable      (access),/.enable      (sample_read[(k + 1) % 8] || sample_write[(k + 1) % 8]),/"
  "record_sample_enable|sram u_record_clock_gate:|+test=workload|mfsr_strip_memory.sv|s/\.enable      (record_access),/.enable      (sample_read[0] || sample_write[0]),/"
)

# An SRAM gate held open changes no output either. The check must name it,
# and with the error limit raised the run goes on to its counts, which
# must then pass the SRAM bounds.
held_faults=(
  "sram_enable_high|sram g_sample[3]: clock edge while ce was 0|mfsr_strip_memory.sv|s/\.enable      (access),/.enable      (access || k == 3),/"
  "record_test_enable_high|sram u_record_clock_gate: clock edge while ce was 0|mfsr_strip_memory.sv|/u_record_clock_gate/,/);/s/(test_enable)/(1'b1)/"
)

# An SRAM gate with its test enable tied low works in function and must be
# refused in shift, in every lane.
shift_faults=(
  "record_test_enable_low|shift u_lane0.u_memory.u_record_clock_gate: 0 clock edges in a shift cycle|mfsr_strip_memory.sv|/u_record_clock_gate/,/);/s/(test_enable)/(1'b0)/"
)

# plant NAME FILE EXPRESSION: a copy of the lane file FILE with the fault
# in it, or a failure where the expression changes nothing
plant() {
  mkdir -p "$out/$1"
  sed "$3" "rtl/lane/$2" > "$out/$1/$2"
  if cmp -s "rtl/lane/$2" "$out/$1/$2"; then
    echo "GATE CHECK FAIL: fault $1 changed nothing in $2"
    return 1
  fi
}

# first_miss NAME START: the first miss of the run, which must begin with START
first_miss() {
  awk -v want="MISS gate $2" '/^MISS gate / { found = 1; print; exit (index($0, want) != 1) }
                              END { if (!found) exit 1 }' "$out/$1/run.log"
}

if [ "${1:-}" = "--fails" ]; then
  status=0
  for fault in "${faults[@]}"; do
    IFS='|' read -r name miss plusargs file expression <<< "$fault"
    plant "$name" "$file" "$expression" || { status=1; continue; }
    build "$name" "$out/$name/$file"
    if run "$name" $plusargs; then
      echo "GATE CHECK FAIL: fault $name was not refused"
      status=1
    elif ! first=$(first_miss "$name" "$miss"); then
      echo "GATE CHECK FAIL: fault $name failed without a first miss of MISS gate $miss"
      grep -m 3 "^MISS" "$out/$name/run.log"
      status=1
    else
      echo "refused $name: $first"
    fi
  done

  for fault in "${held_faults[@]}"; do
    IFS='|' read -r name miss file expression <<< "$fault"
    plant "$name" "$file" "$expression" || { status=1; continue; }
    build "$name" "$out/$name/$file"
    run "$name" +test=workload +gate_report +verilator+error+limit+100
    if ! grep -q "^BENCH PASS" "$out/$name/run.log"; then
      echo "GATE CHECK FAIL: fault $name failed in the testbench, not in the gate check"
      status=1
    elif ! first=$(first_miss "$name" "$miss"); then
      echo "GATE CHECK FAIL: fault $name ran without a first miss of MISS gate $miss"
      grep -m 3 "^MISS" "$out/$name/run.log"
      status=1
    elif shares "$name" > "$out/$name/shares.txt" || ! tail -n 1 "$out/$name/shares.txt" | grep -q "SRAM gate open shares over"; then
      echo "GATE CHECK FAIL: fault $name passed the SRAM bounds"
      tail -n 1 "$out/$name/shares.txt"
      status=1
    else
      echo "refused $name: $first"
      echo "refused $name: $(tail -n 1 "$out/$name/shares.txt")"
    fi
  done

  for fault in "${shift_faults[@]}"; do
    IFS='|' read -r name miss file expression <<< "$fault"
    plant "$name" "$file" "$expression" || { status=1; continue; }
    SHIFT=1 build "$name" "$out/$name/$file"
    if run_shift "$name"; then
      echo "GATE CHECK FAIL: fault $name was not refused in shift"
      status=1
    elif ! first=$(first_miss "$name" "$miss"); then
      echo "GATE CHECK FAIL: fault $name failed without a first miss of MISS gate $miss"
      grep -m 3 "^MISS" "$out/$name/run.log"
      status=1
    else
      echo "refused $name: $first"
    fi
  done

  # A unit gate held open changes no output, and only its bound sees it
  unit_held_faults=(
    "writer_held_open|s/writer_enable_next = gates_held_next || /writer_enable_next = 1'b1 || /"
    "fetch_held_open|s/fetch_enable_next = gates_held_next || /fetch_enable_next = 1'b1 || /"
    "datapath_held_open|s/datapath_enable = gates_held || /datapath_enable = 1'b1 || /"
  )
  for fault in "${unit_held_faults[@]}"; do
    IFS='|' read -r name expression <<< "$fault"
    plant "$name" mfsr_lane.sv "$expression" || { status=1; continue; }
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
  done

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
build clean
run clean +test=workload +gate_report
status=$?
grep -m 10 "^MISS" "$out/clean/run.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/clean/run.log"; then
  echo "GATE CHECK FAIL (log in $out/clean/run.log)"
  exit 1
fi
grep "^GATES .* of lane cycles" "$out/clean/run.log" | sed 's/^GATES mfsr_tb.dut.\(u_lane[0-9]\).u_gate_check/\1/'
shares clean || exit 1

# ------------------------------------------------------------------
# Every clock gate in shift
# ------------------------------------------------------------------

SHIFT=1 build shift
run_shift shift
status=$?
grep -m 10 "^MISS" "$out/shift/run.log"
if [ $status -ne 0 ]; then
  echo "GATE CHECK FAIL: the shift bench failed (log in $out/shift/run.log)"
  exit 1
fi
shift_gates shift || exit 1
echo "GATE CHECK PASS"
