#!/usr/bin/env bash
# Self-test of the testbench: it must fail on a deliberately wrong copy of the RTL
#
# usage: scripts/bench_selftest.sh [PATCH] [WORK] [RUN] [MESSAGE]
#
# Copies rtl/, sim/, tb/ and tests/cases/ into WORK/tree, applies PATCH to the copy and runs the
# bench there with tb/run.sh. The self-test passes only when the bench as a whole fails, the run
# named RUN fails, and its log holds an ERROR line that contains MESSAGE after the first core
# reset has ended. The checkout's own sources are never patched.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=${1:-$root/tests/bench_selftest/writeback_beat_reset.patch}
work=${2:-$root/build/checks/bench-selftest}
run=${3:-test=core_reset}
message=${4:-out of order}

say() {
  echo "bench self-test: $*"
}

fail() {
  echo "bench self-test: FAIL: $*" >&2
  exit 1
}

[ -f "$patch_file" ] || fail "patch $patch_file not found"
command -v patch > /dev/null || fail "patch is not installed"
mkdir -p "$work"
work=$(cd "$work" && pwd)
tree=$work/tree

# A fresh copy of the sources that the bench reads
rm -rf "$tree"
mkdir -p "$tree/tests"
cp -r "$root/rtl" "$root/sim" "$root/tb" "$tree/" || fail "could not copy the sources"
cp -r "$root/tests/cases" "$tree/tests/" || fail "could not copy the test cases"
if ! patch -p1 -d "$tree" --forward --no-backup-if-mismatch < "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log" >&2
    fail "$patch_file does not apply to the sources"
fi
if diff -r -q "$root/rtl" "$tree/rtl" > /dev/null; then
    fail "the patch changed nothing in rtl/"
fi
say "applied $(basename "$patch_file") to a copy in $tree"

# Run every bench run on the wrong copy
status=0
"$tree/tb/run.sh" > "$work/bench.log" 2>&1 || status=$?
cat "$work/bench.log"
[ "$status" != 0 ] || fail "the bench passed on the wrong copy"

name=$(echo "$run" | tr '=,' '__')
log=$tree/build/bench/$name.log
[ -f "$log" ] || fail "no log of run $run at $log"
grep -q "^$(echo "$run" | sed 's/[.[\*^$]/\\&/g') *FAIL " "$work/bench.log" || fail "run $run did not fail"

# The message must come after the first core reset has ended, which the bench marks with the
# start of its first-requests phase
first=$(awk -v text="$message" '
  /^PHASE first requests and hits/ { started = 1; next }
  started && /^ERROR/ && index($0, text) { print; exit }
' "$log")
[ -n "$first" ] || fail "run $run failed, but with no error containing '$message' after the first reset; see $log"
say "run $run failed as it must: $first"
say "PASS"
