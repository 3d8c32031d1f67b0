#!/usr/bin/env bash
# Hand-off timing models against the flat block

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=$1
work=$2
flat_from=${HANDOFF_FLAT_FROM:-}
session_limit=${HANDOFF_STA_TIMEOUT:-900}

say() {
  echo "handoff timing: $*"
}

fail() {
  echo "handoff timing: FAIL: $*"
  exit 1
}

: "${PLATFORM_DIR:?PLATFORM_DIR must name the ASAP7 platform}"
mkdir -p "$work"
work=$(cd "$work" && pwd)
export HANDOFF_VIEWS=$views HANDOFF_WORK=$work PLATFORM_DIR

# Write the wrapper that holds the model as a black box
python3 "$root/scripts/handoff_timing.py" wrapper "$views/atu.v" "$work/atu_wrapper.v" \
  "$views/atu_ss.lib" "$views/atu_ff.lib" || fail "the ports of the models and the netlist could not be matched"

# Time the wrapper at each corner
for corner in ss ff; do
  rm -f "$work/ports_model_$corner.tsv" "$work/latency_model_$corner.txt"
  HANDOFF_TIMING_VIEW=model HANDOFF_CORNER=$corner timeout "$session_limit" \
    sta -no_init -no_splash -threads 1 -exit "$root/scripts/handoff_timing.tcl" > "$work/model_$corner.log" 2>&1 ||
    { tail -5 "$work/model_$corner.log"; fail "the model session at $corner failed, see $work/model_$corner.log"; }
  grep '^handoff timing' "$work/model_$corner.log"
done

# Time the flat block at both corners at once, or take an earlier run of the same views
if [ -n "$flat_from" ] && [ "$flat_from/ports_flat_ss.tsv" -nt "$views/atu_ss.spef" ] &&
   [ "$flat_from/ports_flat_ff.tsv" -nt "$views/atu_ff.spef" ]; then
  cp "$flat_from/ports_flat_ss.tsv" "$flat_from/ports_flat_ff.tsv" "$work/"
  say "flat block timing taken from $flat_from"
else
  say "timing the flat block at ss and ff"
  pids=()
  for corner in ss ff; do
    rm -f "$work/ports_flat_$corner.tsv"
    HANDOFF_TIMING_VIEW=flat HANDOFF_CORNER=$corner timeout "$session_limit" \
      sta -no_init -no_splash -threads 2 -exit "$root/scripts/handoff_timing.tcl" > "$work/flat_$corner.log" 2>&1 &
    pids+=($!)
  done
  status=0
  for index in 0 1; do
    wait "${pids[$index]}" || status=1
  done
  for corner in ss ff; do
    grep -E '^handoff timing|^worst slack' "$work/flat_$corner.log"
    [ -s "$work/ports_flat_$corner.tsv" ] || status=1
  done
  [ $status -eq 0 ] || fail "a flat session failed or timed out, see $work/flat_ss.log and $work/flat_ff.log"
fi

# Compare ports, arcs and clock insertion
python3 "$root/scripts/handoff_timing.py" compare "$views" "$work" "$work/differences.tsv"
