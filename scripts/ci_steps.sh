#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci_steps.sh : integration steps and their summary
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=build/ci
source scripts/steps.sh

# A sign-off run passes on SIGNOFF PARTIAL, OPEN or PASS; its exit
# status says so, and its last line is kept in the log.
signoff_step() {
    local config=$1 out=$2
    shift 2
    signoff run "$config" --out "$out" "$@"
}

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------
step signoff-top-function  signoff_step signoff/mfsr.toml      build/ci/signoff_top      --only lock,design,bench,mutants,coverage
step signoff-lane-function signoff_step signoff/mfsr_lane.toml build/ci/signoff_lane     --only lock,design,bench

# The fetcher checks and the gate check reach inside the lanes, which the
# sign-off's bench may not, so they run in the project's own bench runs.
step bench-fetch-checks    tests/run_bench.sh
step gate-check            tests/gates/run.sh
step lane-mem-unit         tests/unit/lane_mem/run.sh
step lane-mem-fails        tests/unit/lane_mem/run.sh --fails


# ------------------------------------------------------------------
# Flow through global placement of the lane
# ------------------------------------------------------------------
step count-fails    make check-count-fails
step lane-place     make place-lane-global
step lane-equiv     make equiv-lane
step lane-count     make count-lane
step floorplan      make check-floorplan-global

# ------------------------------------------------------------------
# Early sign-off of every level
# ------------------------------------------------------------------
step lane-abstract      make abstract-lane
step signoff-lane-early signoff_step signoff/mfsr_lane.toml build/ci/signoff_lane_early --early build/pnr/lane/2_place_global.def
step top-synth          make synth-top
step signoff-top-early  signoff_step signoff/mfsr.toml      build/ci/signoff_top_early  --early build/synth/mfsr/netlist.v -D lane_views=build/pnr/lane
step signoff-compact-early signoff_step signoff/mfsr_compact.toml build/ci/signoff_compact_early --early build/synth/mfsr/netlist.v -D lane_views=build/pnr/lane

finish_steps
