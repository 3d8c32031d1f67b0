#!/usr/bin/env bash
# Self-test of the final timing report

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
layout=${1:-$root/build/atu/6_final.def}
spef=${2:-$root/build/atu/handoff/atu_ss.spef}
work=${3:-$root/build/checks/timing-report-selftest}

say() {
  echo "timing report self-test: $*"
}

fail() {
  echo "timing report self-test: FAIL: $*" >&2
  exit 1
}

[ -f "$layout" ] || fail "layout $layout not found"
[ -f "$spef" ] || fail "parasitics $spef not found"
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Run one session of the report and expect it to stop with a message
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local status=0
  env TIMING_REPORT_DIR="$work/$name" "$@" \
    timeout 1800 openroad -no_init -threads 1 -exit "$root/scripts/final_timing_report.tcl" > "$work/$name.log" 2>&1 || status=$?
  grep '^timing report' "$work/$name.log" | tail -3
  [ "$status" != 0 ] || fail "the run with $name passed, see $work/$name.log"
  grep -Eq "$pattern" "$work/$name.log" || fail "the run with $name failed without naming its cause, see $work/$name.log"
  say "the run with $name stopped, as it must"
}

# Stop on missing parasitics
say "run with a missing SPEF"
expect_failure missing-spef 'FAIL: func SS: .*no_such.spef is missing' \
  TIMING_REPORT_DEF="$layout" TIMING_REPORT_SPEF="$work/no_such.spef"

# Stop on a summary without its sessions
say "summary without sessions"
expect_failure no-sessions 'FAIL: summary: the func-SS session has not finished' \
  TIMING_REPORT_STEP=summary TIMING_REPORT_DEF="$layout"

# Cut the first clock tree net at one of its leaf buffers, which leaves that buffer's registers unclocked
damaged=$work/cut_clock.def
awk '
  /^NETS / { nets = 1 }
  nets && !cut && /^ *- clknet_/ && /USE CLOCK/ && match($0, /\( clkbuf_leaf_[^ ]+ A \) /) {
    print "cut " substr($0, RSTART, RLENGTH) > "/dev/stderr"
    $0 = substr($0, 1, RSTART - 1) substr($0, RSTART + RLENGTH)
    cut = 1
  }
  { print }
  END { if (!cut) exit 1 }' "$layout" > "$damaged" 2> "$work/cut.txt" ||
  fail "cannot cut a clock net in $layout: no clock tree net feeds a leaf buffer on one line"
say "layout with a clock net $(cat "$work/cut.txt") written to $damaged"

say "run with the cut clock net"
expect_failure cut-clock 'FAIL: func SS: [0-9]+ register clock pins have no clock' \
  TIMING_REPORT_DEF="$damaged" TIMING_REPORT_SPEF="$spef"
rm -f "$damaged"

say "PASS: the report stopped on every bad input"
