#!/usr/bin/env bash
# ------------------------------------------------------------------
# reset_x_check.sh : four-state reset check of the top in poppy
# ------------------------------------------------------------------
# DESIGN_FILES replaces the design file list, to try a changed copy.
set -u
cd "$(dirname "$0")/.."

out=build/reset_x
mkdir -p "$out"

if ! command -v poppy > /dev/null; then
  echo "RESET X FAIL: poppy not found"
  exit 1
fi

# Design files as listed for the top, the macro models and the clock gate
if [ -z "${DESIGN_FILES:-}" ]; then
  DESIGN_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("designs/mfsr.json"))["files"]))') \
                rtl/macros/fakeram_256x64.v rtl/macros/fakeram7_128x64.v"
fi
printf '%s\n' $DESIGN_FILES tests/models/ICGx2_ASAP7_75t_R.v tb/mfsr_ahb_master.sv \
  tests/reset_x/mfsr_reset_x_tb.sv > "$out/files.f"

poppy sim -f "$out/files.f" --top mfsr_reset_x_tb --seed 1 --timescale 1ns/1ps > "$out/run.log" 2>&1
status=$?
grep -m 10 "^MISS" "$out/run.log"
if [ $status -eq 0 ] && [ "$(tail -n 1 "$out/run.log")" = "RESET X PASS" ]; then
  echo "RESET X PASS"
  exit 0
fi
echo "RESET X FAIL (exit $status, log in $out/run.log)"
exit 1
