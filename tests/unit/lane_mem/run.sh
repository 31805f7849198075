#!/bin/sh
# ------------------------------------------------------------------
# run.sh : build and run the lane memory testbench
# ------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/lane_mem
mkdir -p "$out"

verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
    --top-module tb_lane_mem -Mdir "$out/obj" \
    "$root/tests/unit/lane_mem/tb_lane_mem.sv" \
    "$root/rtl/lane/mfsr_strip_writer.sv" \
    "$root/rtl/lane/mfsr_strip_memory.sv" \
    "$root/rtl/lane/mfsr_window_fetch.sv" \
    "$root/rtl/lane/mfsr_sram_256x64.sv" \
    "$root/rtl/lane/mfsr_sram_128x64.sv" \
    "$root/rtl/macros/fakeram_256x64.v" \
    "$root/rtl/macros/fakeram7_128x64.v" > "$out/build.log"

"$out/obj/Vtb_lane_mem" "$@"
