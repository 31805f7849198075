#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift_sim.sh : scan shift bench of one netlist in poppy
# ------------------------------------------------------------------
# Arguments: the bench folder (holding files.f), the bench top and the log.
set -u
folder=$1
top=$2
log=$3

if ! command -v poppy > /dev/null; then
  echo "poppy not found" > "$log"
  exit 1
fi

# The cell models carry zero-delay specify blocks, which are left out.
# The flop models of tests/scan bring their own clock-to-output delay.
poppy sim -f "$folder/files.f" --top "$top" --seed 1 -nospecify --threads 3 \
  --build-threads 3 > "$log" 2>&1
