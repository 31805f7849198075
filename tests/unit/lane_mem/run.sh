#!/bin/sh
# ------------------------------------------------------------------
# run.sh : build and run the lane memory testbench
# ------------------------------------------------------------------
# BUILD_DIR sets the build folder. With --fails, a corrupted input sample
# and each planted fault below must make the testbench fail.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/lane_mem}
mkdir -p "$out"

# build NAME [COPY]: the testbench, with COPY in place of the lane file of
# the same name
build() {
    name=$1
    files="$root/rtl/common/mfsr_clock_gate.sv $root/tests/models/ICGx2_ASAP7_75t_R.v"
    for file in mfsr_strip_writer.sv mfsr_strip_memory.sv mfsr_window_fetch.sv \
                mfsr_sram_256x64.sv mfsr_sram_128x64.sv; do
        if [ -n "${2:-}" ] && [ "$(basename "$2")" = "$file" ]; then
            files="$files $2"
        else
            files="$files $root/rtl/lane/$file"
        fi
    done
    mkdir -p "$out/$name"
    rm -f "$out/$name/obj/Vtb_lane_mem"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_lane_mem -Mdir "$out/$name/obj" \
        "$root/tests/unit/lane_mem/tb_lane_mem.sv" $files \
        "$root/rtl/macros/fakeram_256x64.v" "$root/rtl/macros/fakeram7_128x64.v" \
        > "$out/$name/build.log" 2>&1
    if [ ! -x "$out/$name/obj/Vtb_lane_mem" ]; then
        grep -m 10 "%Error" "$out/$name/build.log"
        echo "LANE MEM FAIL: $name does not build (log in $out/$name/build.log)"
        exit 1
    fi
}

# run NAME LOG ARGS: one run, which passes only with its PASS line
run() {
    name=$1
    log=$2
    shift 2
    timeout 60 "$out/$name/obj/Vtb_lane_mem" "$@" > "$out/$name/$log" 2>&1 \
        && grep -q "^PASS\$" "$out/$name/$log"
}

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# A fault must build, run to the end and fail with mismatches, so that a
# build error or a time-out is never taken for a refusal.
refused() {
    label=$1
    name=$2
    log=$3
    if grep -q "^window rows .* mismatches [1-9]" "$out/$name/$log" && grep -q "FAIL" "$out/$name/$log"; then
        echo "refused $label: $(grep -m 1 "^mismatch" "$out/$name/$log")"
        return 0
    fi
    echo "LANE MEM FAIL: $label was not refused with mismatches (log in $out/$name/$log)"
    tail -n 3 "$out/$name/$log"
    return 1
}

# plant NAME FILE EXPRESSION: a copy of the lane file FILE with the fault in it
plant() {
    mkdir -p "$out/$1"
    sed "$3" "$root/rtl/lane/$2" > "$out/$1/$2"
    if cmp -s "$root/rtl/lane/$2" "$out/$1/$2"; then
        echo "LANE MEM FAIL: fault $1 changed nothing in $2"
        return 1
    fi
    build "$1" "$out/$1/$2"
}

if [ "${1:-}" = "--fails" ]; then
    status=0
    build clean
    if run clean bad_input.log +seed=1 +bad_input; then
        echo "LANE MEM FAIL: a corrupted input sample passed"
        status=1
    else
        refused bad_input clean bad_input.log || status=1
    fi

    # The motion and kernel terms of the next tile column are taken one
    # column late.
    if plant rotate_late mfsr_window_fetch.sv "s/assign rotate = pixel_start \&\& next_column\[4:0\] == 5'd16;/assign rotate = pixel_start \&\& next_column[4:0] == 5'd17;/"; then
        if run rotate_late run.log +seed=1; then
            echo "LANE MEM FAIL: fault rotate_late was not refused"
            status=1
        else
            refused rotate_late rotate_late run.log || status=1
        fi
    else
        status=1
    fi

    # A buffer write is no longer held off by a read of its SRAM, so it
    # lands at the read address.
    if plant write_over_read mfsr_strip_memory.sv "s/ \&\& !sample_read\[k\];/;/"; then
        if run write_over_read run.log +seed=1; then
            echo "LANE MEM FAIL: fault write_over_read was not refused"
            status=1
        else
            refused write_over_read write_over_read run.log || status=1
        fi
    else
        status=1
    fi

    if [ $status -ne 0 ]; then
        echo "LANE MEM FAILS FAIL"
        exit 1
    fi
    echo "LANE MEM FAILS PASS: every fault was refused"
    exit 0
fi

# ------------------------------------------------------------------
# Seeds
# ------------------------------------------------------------------

build clean
status=0
for seed in 1 2 3; do
    if run clean "seed$seed.log" +seed=$seed "$@"; then
        echo "seed $seed: $(grep -m 1 "^window rows" "$out/clean/seed$seed.log")"
    else
        echo "seed $seed failed (log in $out/clean/seed$seed.log):"
        grep -E "^(mismatch|window rows|timeout)|%Fatal|%Error" "$out/clean/seed$seed.log" | head -n 8
        status=1
    fi
done
if [ $status -ne 0 ]; then
    echo "LANE MEM FAIL"
    exit 1
fi
echo "LANE MEM PASS"
