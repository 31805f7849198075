#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_all.sh : every level, sign-off and own checks
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=build/signoff_all
source scripts/steps.sh

# A whole run passes only on SIGNOFF PASS. SIGNOFF OPEN exits 0 but is
# not signed off, so the report's verdict is read as well. SIGNOFF_ARGS
# passes --record or --release to every run.
whole_signoff() {
    local config=$1 out=$2
    signoff run "$config" ${SIGNOFF_ARGS:-} --out "$out" || return 1
    python3 -c "import json,sys; sys.exit(json.load(open('$out/report.json'))['verdict'] != 'PASS')"
}

# ------------------------------------------------------------------
# Layout of every level
# ------------------------------------------------------------------
step lane-layout       make final-lane
step top-layout        make final-top
step compact-layout    make final-top TOP_LEVEL=compact
step release40         make check-release40
step release40-fails   make check-release40-fails

# ------------------------------------------------------------------
# Sign-off, lane first
# ------------------------------------------------------------------
step signoff-lane      whole_signoff signoff/mfsr_lane.toml    build/signoff/mfsr_lane
step signoff-top       whole_signoff signoff/mfsr.toml         build/signoff/mfsr
step signoff-compact   whole_signoff signoff/mfsr_compact.toml build/signoff/mfsr_compact

# ------------------------------------------------------------------
# Own checks on the routed layouts, both tops
# ------------------------------------------------------------------
step scan-lane         make scan-check-lane SCAN_STAGE=6_final
step scan-top          make scan-check-top  SCAN_STAGE=6_final SCAN_STAGE_TOP=7_eco
step scan-compact      make scan-check-top  SCAN_STAGE=6_final SCAN_STAGE_TOP=7_eco TOP_LEVEL=compact
step scan-fails        make scan-check-fails SCAN_STAGE=6_final
step flat-timing       make flat-timing
step flat-compact      make flat-timing TOP_LEVEL=compact
step flat-fails        make check-flat-fails
step reset-x           make reset-x-check
step reset-x-gates     make reset-x-gates
step reset-x-compact   make reset-x-gates TOP_LEVEL=compact
step reset-x-fails     make check-reset-x-gates-fails
step count-lane        make count-routed-lane
step count-top         make count-routed-top
step count-compact     make count-routed-top TOP_LEVEL=compact
step count-fails       make check-count-fails
step floorplan         make check-floorplan
step floorplan-compact make check-floorplan TOP_LEVEL=compact
step sram-slew         make sram-clock-slew
step sram-fails        make check-sram-clock-slew-fails

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------
step handoff           make handoff
step handoff-fails     make check-handoff-fails

finish_steps
