#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
export BUILD_DIR=${BUILD_DIR:-build/ess_slice}
export POWER_DIR=${POWER_DIR:-build/power}
export NUM_THREADS=4
cells_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
period_ns=${POWER_PERIOD_NS:-0.9412}
loads=(full:workload half:half idle:idle)
start=$SECONDS

fail() {
  echo "FAIL power_ratios: $*"
  exit 1
}

# The simulator's own report follows the bench's last line.
passed() {
  [[ $(grep -v "^- " "$1" | tail -n 1) == "BENCH PASS" ]]
}

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1"
}

analyse() {
  local analysis_start=$SECONDS
  VIEW_CORNER=tt openroad -no_init -no_splash -threads "$NUM_THREADS" -exit scripts/power_ratios.tcl > "$POWER_DIR/power.log" 2>&1 || true
  awk '/^Standard-cell power/ { table = 1 } table || /^(pass-through|FAIL)/' "$POWER_DIR/power.log"
  grep -E "^(Error|\[ERROR)" "$POWER_DIR/power.log" || true
  echo "power_ratios: analysis took $((SECONDS - analysis_start)) s, $((SECONDS - start)) s in all"
  grep -q "^PASS power_ratios" "$POWER_DIR/power.log" || fail "see $POWER_DIR/power.log"
}

for tool in openroad verilator awk md5sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[[ -d $cells_dir ]] || fail "no cell models in $cells_dir"
mkdir -p "$POWER_DIR"

# DATABASE
# The flow may rewrite its databases while this runs, so the netlist and the analysis use one copy.
if [[ -n ${POWER_EDIT:-} ]]; then
  [[ -f $POWER_EDIT ]] || fail "no case $POWER_EDIT"
  [[ -f $POWER_DIR/stage && -f $POWER_DIR/design.odb ]] || fail "no activity from an earlier run in $POWER_DIR"
  export POWER_STAGE=$(cat "$POWER_DIR/stage")
  export POWER_EDIT
  echo "power_ratios: $POWER_EDIT on the $POWER_STAGE database and activity in $POWER_DIR"
  analyse
  exit
fi

stage=""
for candidate in final route groute clock place; do
  if [[ -f $BUILD_DIR/$candidate.odb ]]; then
    stage=$candidate
    break
  fi
done
[[ -n $stage ]] || fail "no final, route, global route, clock or place database in $BUILD_DIR"
export POWER_STAGE=$stage
echo "power_ratios: database $BUILD_DIR/$stage.odb"
for earlier in place clock; do
  if [[ $earlier != "$stage" && $BUILD_DIR/$earlier.odb -nt $BUILD_DIR/$stage.odb ]]; then
    echo "power_ratios: note that $earlier.odb is newer than $stage.odb"
  fi
done

rm -f "$POWER_DIR"/{stage,design.odb,design.spef,full.vcd,half.vcd,idle.vcd,power.log}
cp "$BUILD_DIR/$stage.odb" "$POWER_DIR/design.odb"
if [[ -f $BUILD_DIR/$stage.spef ]]; then
  cp "$BUILD_DIR/$stage.spef" "$POWER_DIR/design.spef"
fi

# NETLIST
openroad -no_init -no_splash -threads "$NUM_THREADS" -exit /dev/stdin > "$POWER_DIR/netlist.log" 2>&1 <<EOF ||
read_db $POWER_DIR/design.odb
write_verilog $POWER_DIR/ess_slice.v
EOF
  fail "netlist from $stage.odb (see $POWER_DIR/netlist.log)"
[[ -s $POWER_DIR/ess_slice.v ]] || fail "netlist from $stage.odb is empty"

# The platform has RVT models only, and the L and SL cells behave as the RVT cells of the same name.
# Every clock gate takes the model in tb/cell_models.sv, because the platform's model is a UDP. The flow
# doubles the gates, and the activity is read by instance, so the drive does not matter here.
sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_S?L\b/\1_ASAP7_75t_R/g; s/\bICGx[0-9a-zA-Z]+_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/g' \
  "$POWER_DIR/ess_slice.v" > "$POWER_DIR/ess_slice_sim.v"

# Verilator rejects a wire with the name of an instance, as the delay buffers of the clock tree have. The wire is
# renamed, because the activity is read from the instance pins.
python3 - "$POWER_DIR/ess_slice_sim.v" <<'PY' || fail "wire names in the netlist of $stage.odb"
import re
import sys

path = sys.argv[1]
text = open(path).read()
name = r"(\\\S+ |[A-Za-z_][\w$]*)"
instances = set(re.findall(r"^\s*[A-Za-z_]\w*\s+" + name + r"\s*\(", text, re.M))
wires = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?" + name + r"\s*;", text, re.M))
ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?" + name + r"\s*;", text, re.M))
clashes = sorted(instances & (wires | ports))
for clash in clashes:
    if clash in ports:
        sys.exit(f"port {clash} has the name of an instance")
    escaped = clash.endswith(" ")
    renamed = clash.rstrip() + "_net" + (" " if escaped else "")
    text = re.sub(r"(?<![\w$\\])" + re.escape(clash) + ("" if escaped else r"(?![\w$])"), renamed, text)
    text = re.sub(r"^(\s*[A-Za-z_]\w*\s+)" + re.escape(renamed) + r"(\s*\()",
                  lambda match: match.group(1) + clash + match.group(2), text, flags=re.M)
open(path, "w").write(text)
print(f"power_ratios: {len(clashes)} wires renamed for Verilator")
PY

# Verilator has no UDPs, so the primitives are dropped from the combinational models and the flops come from dff.v.
for group in AO INVBUF OA SIMPLE; do
  sed '/^primitive/,/^endprimitive/d' "$cells_dir"/asap7sc7p5t_${group}_RVT_TT_*.v
done > "$POWER_DIR/cells.v"

models=("$POWER_DIR/cells.v" "$cells_dir/dff.v" "$cells_dir/empty.v" tb/cell_models.sv
        tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v tests/power_dump.sv)
missing=$(comm -23 \
  <(grep -oE "^ *[A-Za-z0-9_]+_ASAP7_75t_[LR] " "$POWER_DIR/ess_slice_sim.v" | tr -d ' ' | sort -u) \
  <(grep -hoE "^ *module +[A-Za-z0-9_]+" "${models[@]}" | awk '{ print $2 }' | sort -u))
[[ -n $(grep -m 1 "_ASAP7_75t_" "$POWER_DIR/ess_slice_sim.v") ]] || fail "no cells in the netlist of $stage.odb"
[[ -z $missing ]] || fail "no simulation model for $(echo $missing)"

# NETLIST BENCH
sources=("${models[@]}" "$POWER_DIR/ess_slice_sim.v" tb/ess_slice_tb.sv)
bench=$POWER_DIR/bench
mkdir -p "$bench"
if md5sum "${sources[@]}" | cmp -s - "$bench/inputs.md5" && [[ -x $bench/Vpower_dump ]]; then
  echo "power_ratios: netlist bench unchanged"
else
  build_start=$SECONDS
  rm -f "$bench/inputs.md5"
  if ! verilator --binary --timing --trace-vcd --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps -j "$NUM_THREADS" --top-module power_dump -Mdir "$bench" "${sources[@]}" \
      > "$bench/build.log" 2>&1; then
    grep -m 10 "%Error" "$bench/build.log" || tail -n 10 "$bench/build.log"
    fail "netlist bench build (see $bench/build.log)"
  fi
  md5sum "${sources[@]}" > "$bench/inputs.md5"
  echo "power_ratios: netlist bench built in $((SECONDS - build_start)) s"
fi

# WINDOWS
# A run without a dump is short, so the windows come from a first pass over each test.
declare -A from_ns to_ns
for entry in "${loads[@]}"; do
  load=${entry%%:*}
  test=${entry#*:}
  log=$POWER_DIR/$test.log
  "$bench/Vpower_dump" +test="$test" +period_ns=$period_ns > "$log" 2>&1 || true
  passed "$log" || fail "netlist run $test did not pass ($log)"
  from_ns[$load]=$(figure "$log" ${load}_from_ns)
  to_ns[$load]=$(figure "$log" ${load}_to_ns)
  [[ -n ${from_ns[$load]} && -n ${to_ns[$load]} ]] || fail "run $test prints no ${load}_from_ns and ${load}_to_ns"
  awk -v from="${from_ns[$load]}" -v to="${to_ns[$load]}" 'BEGIN { exit !(to > from) }' ||
    fail "run $test ends its $load window at ${to_ns[$load]} ns, before it starts"
  echo "power_ratios: $load load from ${from_ns[$load]} to ${to_ns[$load]} ns (+test=$test)"
done

# ACTIVITY
dump_start=$SECONDS
for entry in "${loads[@]}"; do
  load=${entry%%:*}
  test=${entry#*:}
  "$bench/Vpower_dump" +test="$test" +period_ns=$period_ns +dump_file="$POWER_DIR/${load}_run.vcd" \
    +dump_from_ns="${from_ns[$load]}" > "$POWER_DIR/${test}_dump.log" 2>&1 &
done
wait

for entry in "${loads[@]}"; do
  load=${entry%%:*}
  test=${entry#*:}
  log=$POWER_DIR/${test}_dump.log
  passed "$log" || fail "netlist run $test with the dump did not pass ($log)"
  for edge in from to; do
    if [[ $(figure "$log" ${load}_${edge}_ns) != "$(figure "$POWER_DIR/$test.log" ${load}_${edge}_ns)" ]]; then
      fail "the dump moves ${load}_${edge}_ns in run $test"
    fi
  done
  [[ -s $POWER_DIR/${load}_run.vcd ]] || fail "netlist run $test wrote no activity"

  # Verilator ignores $dumpoff, so the dump is cut at the end of the window, which becomes its last time stamp.
  to_ps=$(awk -v ns="${to_ns[$load]}" 'BEGIN { printf "%d", ns * 1000 + 0.5 }')
  awk -v limit="$to_ps" '
    /^#[0-9]+$/ && substr($0, 2) + 0 >= limit { print "#" limit; exit }
    { print }' "$POWER_DIR/${load}_run.vcd" > "$POWER_DIR/$load.vcd"
  [[ $(tail -n 1 "$POWER_DIR/$load.vcd") == "#$to_ps" ]] || fail "activity of run $test ends before ${load}_to_ns"
  rm -f "$POWER_DIR/${load}_run.vcd"
done
echo "power_ratios: activity dumped in $((SECONDS - dump_start)) s"

# POWER
echo $stage > "$POWER_DIR/stage"
analyse
