#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
source_root=${1:-.}
work=${CHECK_DIR:-build/checks/xprop}
mkdir -p "$work"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=(tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v tb/cell_models.sv)
for file in "${rtl[@]}"; do
  sources+=("$source_root/$file")
done
sources+=(tests/xprop_tb.sv)

# COMPILE
# Icarus reports constant selects in the lane as "sorry" lines and still builds, so only its exit status counts.
if ! iverilog -g2012 -s xprop_tb -o "$work/xprop.vvp" "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -n 20
  echo "FAIL check_xprop: compile error (RTL from $source_root)"
  exit 1
fi

# SIMULATE
vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1 || true
grep -E "^(PASS|FAIL) check_xprop" "$work/sim.log" || true

if grep -q "^FAIL check_xprop" "$work/sim.log" || ! grep -q "^PASS check_xprop" "$work/sim.log"; then
  if ! grep -q "check_xprop" "$work/sim.log"; then
    tail -n 5 "$work/sim.log"
    echo "FAIL check_xprop: simulation ended without a result"
  fi
  exit 1
fi
