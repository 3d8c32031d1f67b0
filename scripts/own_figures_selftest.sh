#!/usr/bin/env bash
# Self-test of the own figures

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
chains=${1:-$root/build/atu/3_scan_chains.tsv}
work=${2:-$root/build/checks/own-figures-selftest}

say() {
  echo "own figures self-test: $*"
}

fail() {
  echo "own figures self-test: FAIL: $*" >&2
  exit 1
}

[ -f "$chains" ] || fail "chain definition $chains not found"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Stop on a missing floorplan log before loading anything
say "run with a missing floorplan log"
status=0
OWN_PDN_LOG=$work/no_such.log OWN_REPORT=$work/missing_log.txt \
  openroad -no_init -exit "$root/scripts/own_figures.tcl" > "$work/missing_log.log" 2>&1 || status=$?
[ "$status" != 0 ] || fail "the run with a missing floorplan log passed"
grep -q '^MISS input .*no_such.log is missing' "$work/missing_log.log" ||
  fail "the run with a missing floorplan log failed without naming it, see $work/missing_log.log"
say "the missing floorplan log stopped the run, as it must"

# Damage the chain file: drop a flop from chain 5 and the lockup latch of the first chain that has one
# The chain that holds the lockup latch moves with the placement, so it is looked up here.
damaged=$work/chains_damaged.tsv
awk -F'\t' -v OFS='\t' '
  /^#/ || NF == 0 { print; next }
  !header { for (i = 1; i <= NF; i++) column[$i] = i; header = 1; print; next }
  $(column["chain"]) == 5 && $(column["kind"]) == "flop" && !flop_gone && $(column["position"]) >= 100 {
    flop_gone = 1
    next
  }
  $(column["kind"]) == "lockup" && !lockup_gone { lockup_gone = 1; next }
  { print }
  END { if (!flop_gone || !lockup_gone) exit 1 }' "$chains" > "$damaged" ||
  fail "cannot damage $chains: no flop of chain 5 or no lockup latch"
say "damaged chain file $damaged"

# Run with the damaged chains, tightened limits and a clock-path slew limit of 1 ps
say "run with the damaged chains and tightened limits"
status=0
OWN_CHAINS=$damaged OWN_REPORT=$work/own_figures.txt OWN_SLVT_MAX_PCT=0.5 OWN_UTILIZATION_TOLERANCE_PCT=0 OWN_CHAIN_SPREAD_PCT=0.1 \
  OWN_MACRO_CLOCK_MAX_PS=0.01 OWN_CLOCK_SLEW_PS=1 \
  openroad -no_init -threads 2 -exit "$root/scripts/own_figures.tcl" > "$work/damaged.log" 2>&1 || status=$?
grep -E '^(PASS|MISS|own figures)' "$work/damaged.log" | grep -v '^PASS macro-clock' | head -40
[ "$status" != 0 ] || fail "the run with damaged chains and tightened limits passed"
for name in slvt-share utilization scan-order scan-lockups scan-balance macro-clock clock-slew; do
  grep -q "^MISS $name " "$work/damaged.log" || fail "no miss of $name, see $work/damaged.log"
  say "$name missed, as it must"
done
say "PASS: every figure missed on a bad input"
