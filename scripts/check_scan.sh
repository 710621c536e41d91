#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/ess_slice}
stage=${SCAN_STAGE:-place}
work=${CHECK_DIR:-build/checks/scan}
# The clock stage reorders the chains and lists the new order apart.
if [[ $stage == place ]]; then
  chains=${SCAN_CHAINS:-$build/scan_chains.txt}
else
  chains=${SCAN_CHAINS:-$build/scan_chains_clock.txt}
fi
limit=${SCAN_TIMEOUT:-1200}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL check_scan: $*"
  exit 1
}

# INPUTS
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$build/$stage.odb" "$chains" tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v \
            tests/scan_shift_tb.sv "$stdcell/empty.v"; do
  [[ -f $file ]] || fail "missing $file"
done
if [[ -n ${CHECK_EDIT:-} && ! -f $CHECK_EDIT ]]; then
  fail "missing $CHECK_EDIT"
fi
rm -rf "$work"
mkdir -p "$work/models"

# SPARE FLOPS
# Spares that no ECO has used are in no chain, and are listed by name with that reason.
if [[ -n ${SCAN_SPARES:-} ]]; then
  [[ -f $SCAN_SPARES ]] || fail "missing spare map $SCAN_SPARES"
  spare_flops=$(awk -F, 'NR > 2 && $2 ~ /^SDFH/ {print $1}' "$SCAN_SPARES")
  [[ -n $spare_flops ]] || fail "no spare flop in $SCAN_SPARES"
  unchained=()
  for flop in $spare_flops; do
    grep -q "^flop $flop " "$chains" || unchained+=("$flop")
  done
  echo "check_scan: spare flops in no chain, their inputs tied until an ECO uses them: ${#unchained[@]}"
  printf '  %s\n' "${unchained[@]}"
fi

# NETLIST
# Written from the stage's database without supply pins. CHECK_EDIT, when set, changes the database first.
cat > "$work/write_netlist.tcl" << 'EOF'
read_db $::env(SCAN_ODB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}
write_verilog $::env(SCAN_NETLIST)
EOF
if ! SCAN_ODB=$build/$stage.odb SCAN_NETLIST=$work/place.v SCAN_CHAINS=$chains \
     timeout 600 openroad -no_init -no_splash -threads 1 -exit "$work/write_netlist.tcl" > "$work/netlist.log" 2>&1; then
  tail -n 5 "$work/netlist.log"
  fail "openroad could not write the netlist from $build/$stage.odb"
fi
[[ -s $work/place.v ]] || fail "empty netlist from $build/$stage.odb"

# CELL MODELS
# The platform models are RVT only, so each is renamed for every threshold voltage, and the UDPs are
# kept in one copy. Flop and latch outputs get 20 ps: in a zero-delay run a flop behind a clock gate
# would otherwise sample its neighbour's new value.
models=()
for file in "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
  [[ -f $file ]] || fail "missing platform model $file"
  for vt in R L SL; do
    target=$work/models/${vt}_$(basename "$file")
    expressions=(-E -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g")
    if [[ $vt != R ]]; then
      expressions+=(-e '/^primitive/,/^endprimitive/d')
    fi
    if [[ $file == *_SEQ_* ]]; then
      expressions+=(-e 's/^(\s*)buf \((QN?), /\1buf #0.02 (\2, /')
    fi
    sed "${expressions[@]}" "$file" > "$target"
    models+=("$target")
  done
done
# Taps, fill and decap have empty models, also renamed for every flavour.
for vt in R L SL; do
  sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$stdcell/empty.v" > "$work/models/${vt}_empty.v"
  models+=("$work/models/${vt}_empty.v")
done

# COMPILE
# Icarus skips the edge-sensitive ifnone paths of the clock gate models with a "sorry" line, so only
# its exit status counts.
if ! timeout 600 iverilog -g2012 -s scan_shift_tb -o "$work/scan.vvp" \
     tests/scan_shift_tb.sv "$work/place.v" tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v \
     "${models[@]}" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | head -n 20
  fail "compile error"
fi

# SIMULATE
status=0
timeout "$limit" vvp -n "$work/scan.vvp" +chains="$chains" > "$work/sim.log" 2>&1 || status=$?
if [[ $status -eq 124 ]]; then
  fail "simulation timed out after $limit s"
fi
grep -E "^(PASS|FAIL) check_scan" "$work/sim.log" || true
if [[ $status -ne 0 ]]; then
  tail -n 5 "$work/sim.log"
  fail "vvp exited with status $status"
fi
if grep -q "^FAIL check_scan" "$work/sim.log"; then
  exit 1
fi
if ! grep -q "^PASS check_scan" "$work/sim.log"; then
  tail -n 5 "$work/sim.log"
  fail "simulation ended without a result"
fi
