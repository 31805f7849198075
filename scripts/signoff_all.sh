#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_all.sh : both levels, sign-off and own checks
# ------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=build/signoff_all
source scripts/steps.sh

# A whole run passes only on SIGNOFF PASS. SIGNOFF OPEN exits 0 but is
# not signed off, so the report's verdict is read as well. SIGNOFF_ARGS
# passes --record or --release to both runs.
whole_signoff() {
    local config=$1 out=$2
    signoff run "$config" ${SIGNOFF_ARGS:-} --out "$out" || return 1
    python3 -c "import json,sys; sys.exit(json.load(open('$out/report.json'))['verdict'] != 'PASS')"
}

# ------------------------------------------------------------------
# Layout of both levels
# ------------------------------------------------------------------
step lane-layout make final-lane
step top-layout  make final-top

# ------------------------------------------------------------------
# Sign-off, lane first
# ------------------------------------------------------------------
step signoff-lane whole_signoff signoff/mfsr_lane.toml build/signoff/mfsr_lane
step signoff-top  whole_signoff signoff/mfsr.toml      build/signoff/mfsr

# ------------------------------------------------------------------
# Own checks on the routed layouts
# ------------------------------------------------------------------
step scan-lane      make scan-check-lane SCAN_STAGE=6_final
step scan-top       make scan-check-top  SCAN_STAGE=6_final SCAN_STAGE_TOP=7_eco
step scan-fails     make scan-check-fails SCAN_STAGE=6_final
step flat-timing    make flat-timing
step flat-fails     make check-flat-fails
step reset-x        make reset-x-check
step reset-x-gates  make reset-x-gates
step reset-x-fails  make check-reset-x-gates-fails
step count-lane     make count-routed-lane
step count-top      make count-routed-top
step count-fails    make check-count-fails
step floorplan      make check-floorplan
step sram-slew      make sram-clock-slew
step sram-fails     make check-sram-clock-slew-fails

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------
step handoff        make handoff
step handoff-fails  make check-handoff-fails

finish_steps
