#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh : SRAM access shares of the workload run
# ------------------------------------------------------------------
# Usage: tests/power/run.sh [BIND_FILE]   (default tests/power/mfsr_sram_access.sv)
#        SOURCE_TREE=DIR builds the RTL and testbench of another checkout,
#        such as one exported from a release commit.
set -u
cd "$(dirname "$0")/../.."

bind=$(realpath -e "${1:-tests/power/mfsr_sram_access.sv}" 2>/dev/null)
if [ -z "$bind" ]; then
  echo "SRAM ACCESS FAIL: no bind file ${1:-tests/power/mfsr_sram_access.sv}"
  exit 1
fi
tree=${SOURCE_TREE:-.}
if [ ! -f "$tree/tb/files.f" ]; then
  echo "SRAM ACCESS FAIL: $tree holds no testbench file list"
  exit 1
fi

out=$PWD/build/power
mkdir -p "$out"

# Build
rm -rf "$out/obj"
(
  cd "$tree"
  design_files=$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv rtl/macros/*.v tests/models/ICGx2_ASAP7_75t_R.v)
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module mfsr_tb --Mdir "$out/obj" \
    $design_files $(cat tb/files.f) "$bind"
) > "$out/build.log" 2>&1
if [ ! -x "$out/obj/Vmfsr_tb" ]; then
  grep -m 10 "%Error" "$out/build.log"
  echo "SRAM ACCESS FAIL: the testbench does not build (log in $out/build.log)"
  exit 1
fi

# Workload, with the plusargs of the sign-off's activity run
(cd "$tree" && timeout 300 "$out/obj/Vmfsr_tb" +verilator+seed+1 +test=workload +period_ns=0.869) \
  > "$out/run.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/run.log"; then
  echo "SRAM ACCESS FAIL: the workload run ended with status $status (log in $out/run.log)"
  exit 1
fi

# ------------------------------------------------------------------
# Shares
# ------------------------------------------------------------------

# Each lane must print exactly one line of 29 fields, all counts, with a
# non-zero cycle count. Shares are of the lane's merge_clk cycles.
awk '
  /^SRAM ACCESS / {
    depth = split($3, path, ".")
    lane = depth > 1 ? path[depth - 1] : $3
    if (NF != 29 || $4 != "merge" || $6 != "fetch" || $8 != "unclocked" || $10 != "reads" || $20 != "writes") {
      print "SRAM ACCESS FAIL: unparsable line: " $0; bad = 1; next }
    for (i = 5; i <= 29; i++) if (i != 6 && i != 8 && i != 10 && i != 20 && $i !~ /^[0-9]+$/) {
      print "SRAM ACCESS FAIL: field " i " is not a count: " $0; bad = 1; next }
    if ($5 == 0) { print "SRAM ACCESS FAIL: no merge_clk cycles counted in " lane; bad = 1; next }
    if (lane in seen) { print "SRAM ACCESS FAIL: two lines for " lane; bad = 1; next }
    seen[lane] = 1
    printf "%-7s merge %6d  fetch %6.2f%%  unclocked %d  accessed", lane, $5, 100 * $7 / $5, $9
    for (k = 0; k < 9; k++) {
      printf " %5.2f", 100 * ($(11 + k) + $(21 + k)) / $5
      sum_read[k] += $(11 + k)
      sum_write[k] += $(21 + k)
    }
    printf "%%\n"
    sum_merge += $5
    sum_fetch += $7
    sum_unclocked += $9
  }
  END {
    for (n = 0; n < 6; n++) if (!(("u_lane" n) in seen)) {
      print "SRAM ACCESS FAIL: no line for u_lane" n
      bad = 1
    }
    if (bad) exit 1
    printf "all     merge %6d  fetch %6.2f%%  unclocked %d\n", sum_merge, 100 * sum_fetch / sum_merge, sum_unclocked
    for (k = 0; k < 9; k++)
      printf "  %-8s read %6.3f%%  write %6.3f%%  accessed %6.3f%%\n", (k < 8 ? "sample" k : "record"),
             100 * sum_read[k] / sum_merge, 100 * sum_write[k] / sum_merge,
             100 * (sum_read[k] + sum_write[k]) / sum_merge
  }' "$out/run.log" > "$out/shares.txt"
status=$?
cat "$out/shares.txt"
if [ $status -ne 0 ]; then
  exit 1
fi
echo "SRAM ACCESS PASS"
