#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
source_root=${1:-build/ess_slice_fast_source}
work=${CHECK_DIR:-build/checks/lane_level}
seed=${SEED:-1}
mkdir -p "$work"

sources=(tb/cell_models.sv "$source_root/rtl/ess_clock_gate.sv" "$source_root/rtl/ess_lane.sv" tests/lane_level_tb.sv)

# COMPILE
if ! iverilog -g2012 -s lane_level_tb -o "$work/lane_level.vvp" "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -n 20
  echo "FAIL check_lane_level: compile error (lane from $source_root)"
  exit 1
fi

# SIMULATE
vvp -n "$work/lane_level.vvp" "+seed=$seed" > "$work/sim.log" 2>&1 || true
grep -E "^(PASS|FAIL) check_lane_level" "$work/sim.log" || true

if grep -q "^FAIL check_lane_level" "$work/sim.log" || ! grep -q "^PASS check_lane_level" "$work/sim.log"; then
  if ! grep -qE "^(PASS|FAIL) check_lane_level" "$work/sim.log"; then
    tail -n 5 "$work/sim.log"
    echo "FAIL check_lane_level: simulation ended without a result"
  fi
  exit 1
fi
