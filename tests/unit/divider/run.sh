#!/bin/sh
# ------------------------------------------------------------------
# run.sh : lint, build and run the divider testbench
# ------------------------------------------------------------------
# DIVIDER_RTL replaces the divider source, and BUILD_DIR the build folder.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/divider}
rtl=${DIVIDER_RTL:-$root/rtl/top/mfsr_divider.sv}
mkdir -p "$out"

verilator --lint-only -Wall --top-module mfsr_divider "$root/tests/unit/top/lint_waivers.vlt" "$rtl"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_divider -Mdir "$out/obj" \
    "$root/tests/unit/divider/tb_divider.sv" "$rtl" > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; exit 1; }

for seed in 1 2 3; do
    "$out/obj/Vtb_divider" +seed=$seed "$@"
done
