#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
views=${1:-${BUILD_DIR:-build/ess_slice}/views}
work=${CHECK_DIR:-build/ess_slice/checks/views}
threads=${NUM_THREADS:-2}
design=ess_slice
status=0

fail() {
  echo "FAIL $1: $2"
  status=1
}

# One session of a reader. Its verdicts are shown, and a session that stops without its own verdict fails.
session() {
  local name=$1
  shift
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local code=$?
  grep -E "^(PASS|FAIL|check_views)" "$log"
  if [[ $code -ne 0 ]] && ! grep -q "^FAIL" "$log"; then
    grep -E "^(Error|\[ERROR)" "$log" | head -n 3
    fail "$name" "the session stopped with status $code, see $log"
  fi
  [[ $code -eq 0 ]] || status=1
}

# TOOLS
for tool in openroad sta klayout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL check_views: $tool is not installed"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# FILES
missing=()
for view in $design.gds $design.lef $design.v ${design}_pg.v $design.spef $design.func.sdc $design.shift.sdc \
            ${design}_ss.lib ${design}_ff.lib; do
  [[ -s $views/$view ]] || missing+=("$view")
done
if [[ ${#missing[@]} -eq 0 ]]; then
  echo "PASS view_files: 9 views in $views"
else
  fail view_files "missing or empty in $views: ${missing[*]}"
fi

# CONSTRAINTS ALONE
# An integrator reads each SDC without the sign-off tool, so it may source or load nothing.
for mode in func shift; do
  sdc=$views/$design.$mode.sdc
  [[ -s $sdc ]] || continue
  outside=$(grep -nE '^\s*(source|load|package)\b|/opt/|::env' "$sdc" | head -n 3)
  if [[ -n $outside ]]; then
    fail "sdc_alone_$mode" "$sdc needs a file outside the view: $outside"
  else
    echo "PASS sdc_alone_$mode: $(grep -c . "$sdc") lines, no file outside the view"
  fi
done

# LAYOUT VIEWS
export VIEW_DIR=$views CHECK_DIR=$work NUM_THREADS=$threads
session layout openroad -no_init -no_splash -threads "$threads" -exit scripts/check_views_layout.tcl
session gds klayout -zz -rd gds="$views/$design.gds" -rd lef="$views/$design.lef" -r scripts/check_views_gds.py

# NETLIST, PARASITICS AND CONSTRAINTS
# Each SDC is read once, the functional one at SS and the shift one at FF, where their checks are judged.
sta_check=(sta -no_init -no_splash -threads "$threads" -exit scripts/check_views_timing.tcl)
session read_ss env CHECK_STEP=read VIEW_CORNER=ss VIEW_MODE=func "${sta_check[@]}"
session read_ff env CHECK_STEP=read VIEW_CORNER=ff VIEW_MODE=shift "${sta_check[@]}"

# TIMING MODELS AGAINST FLAT TIMING
for corner in ss ff; do
  session flat_$corner env CHECK_STEP=flat VIEW_CORNER=$corner "${sta_check[@]}"
  session model_$corner env CHECK_STEP=model VIEW_CORNER=$corner "${sta_check[@]}"
done
for corner in ss ff; do
  if [[ -s $work/flat_$corner.txt && -s $work/derated_$corner.txt && -s $work/model_$corner.txt ]]; then
    echo "Ports at ${corner^^}, ps from the ideal clock edge at the clock port, model less flat with derates"
    paste "$work/flat_$corner.txt" "$work/derated_$corner.txt" "$work/model_$corner.txt" |
      awk '{ printf "  %-16s %-9s nominal %7.1f  derated %7.1f  model %7.1f  %+6.1f\n", $1, $2, $3, $6, $9, $9 - $6 }' |
      tee "$work/compare_$corner.txt"
  fi
  if [[ -s $work/derate_share_$corner.txt ]]; then
    echo "Derates left out of the model at ${corner^^}, worst over the interface ports"
    awk '{ printf "  %-9s %6.1f ps at %s\n", $1, $2, $3 }' "$work/derate_share_$corner.txt"
  fi
done

if [[ $status -ne 0 ]]; then
  echo "check_views: failed, logs in $work"
  exit 1
fi
echo "check_views: every view reads"
