#!/usr/bin/env bash
# Stuck-at coverage and scan patterns of a final netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$root
netlist="$root/build/atu/6_final.v"
chains="$root/build/atu/3_scan_chains.tsv"
work="$root/build/atpg"
out=
name=atu
sample=2000
random=2048
seed=20261226
jobs=4
proof_budget=1000000
min_coverage=95.0
selftest=0
time_limit=3600

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --source-dir) sources=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --sample) sample=$2; shift 2 ;;
    --random) random=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --proof-budget) proof_budget=$2; shift 2 ;;
    --min-coverage) min_coverage=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "usage: $0 [--netlist FILE] [--chains FILE.tsv] [--source-dir DIR] [--work DIR] [--out DIR] [--name NAME]" \
         "[--sample N] [--random N] [--seed N] [--jobs N] [--proof-budget CONFLICTS] [--min-coverage PERCENT]" \
         "[--selftest]" >&2
       exit 2 ;;
  esac
done

say() {
  echo "atpg_run: $*"
}

fail() {
  echo "atpg_run: FAIL: $*" >&2
  exit 1
}

[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$chains" ] || fail "chain definition $chains not found"
command -v yosys > /dev/null || fail "yosys not found"
python3 -c 'import numpy, pysat' 2> /dev/null || fail "python3 has no NumPy or PySAT"
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
out=${out:-$work/out}
mkdir -p "$out"
out=$(cd "$out" && pwd)
patterns=$out/${name}_scan_patterns.txt
fault_list=$out/${name}_faults.tsv
summary=$out/${name}_fault_summary.json
start=$(date +%s)

# Copy the inputs, since the flow may rewrite them during the run
cp "$netlist" "$work/netlist.v"
cp "$chains" "$work/chains.tsv"
say "netlist $netlist ($(date -r "$netlist" '+%F %T')), chains $chains, sample $sample, seed $seed"

# Register state in scan mode
"$root/scripts/test_mode_state.sh" --netlist "$work/netlist.v" --chains "$work/chains.tsv" --source-dir "$sources" \
  --work "$work/state" --out "$work/test_mode_state.tsv" | sed 's/^/  /'
[ "${PIPESTATUS[0]}" = 0 ] || fail "no test-mode state"

# Fault universe, sample and fault simulation model
python3 "$root/scripts/atpg.py" prepare --work "$work/model" --netlist "$work/netlist.v" --chains "$work/chains.tsv" \
  --state "$work/test_mode_state.tsv" --sample "$sample" --random "$random" --seed "$seed" || fail "prepare step failed"

# Simulate one set of pattern words against every fault still undetected
simulate() {
  local words=$1
  local status=0
  printf '%s\n' "+incdir+$work/model/$words" "$work/model/fault_model.sv" "$sources/sim/atpg/tb_fault_sim.sv" \
    > "$work/model/$words/files.f"
  timeout "$time_limit" "$root/tools/fault_sim.sh" "$work/model/$words/files.f" "$work/model/$words/sim.log" \
    +words="$work/model/$words" +cones="$work/model" || status=$?
  grep -E '^(word|FAULT)' "$work/model/$words/sim.log" | tail -3 | sed 's/^/  /'
  [ "$status" = 124 ] && fail "fault simulation of the $words patterns timed out after $time_limit s"
  [ "$status" = 0 ] || fail "fault simulation of the $words patterns ended with exit $status, log $work/model/$words/sim.log"
  grep -q '^FAULT SIMULATION DONE' "$work/model/$words/sim.log" || fail "fault simulation of the $words patterns did not finish"
}

say "fault simulation of the random patterns"
simulate random

# Proofs for the faults that the random patterns miss, then their patterns in simulation
python3 "$root/scripts/atpg.py" prove --work "$work/model" --jobs "$jobs" --proof-budget "$proof_budget" \
  --seed "$seed" > "$work/prove.log" 2>&1 || { tail -5 "$work/prove.log"; fail "prove step failed, log $work/prove.log"; }
grep -v '^atpg: fault ' "$work/prove.log" | sed 's/^/  /'

# Check a spread of the proofs with Yosys, on the miter written as Verilog
selftest_option=
[ "$selftest" = 0 ] || selftest_option=--selftest
python3 "$root/scripts/atpg.py" crosscheck --work "$work/model" --proof-budget "$proof_budget" $selftest_option \
  > "$work/crosscheck.log" 2>&1 || { tail -5 "$work/crosscheck.log"; fail "cross-check failed, log in $work"; }
tail -2 "$work/crosscheck.log" | sed 's/^/  /'

say "fault simulation of the final pattern set"
simulate final

# The self-test also takes a copy of the patterns whose preload opens one observe clock gate
preload_copy=()
[ "$selftest" = 0 ] || preload_copy=(--preload-selftest "$work/patterns_gate_open.txt")
python3 "$root/scripts/atpg.py" finish --work "$work/model" --patterns "$patterns" --fault-list "$fault_list" \
  --summary "$summary" --name "$name" "${preload_copy[@]}" || fail "finish step failed"

# Summary against the fault list, then the patterns through the pins
python3 "$root/scripts/atpg_check.py" --fault-list "$fault_list" --summary "$summary" --patterns "$patterns" \
  || fail "the summary does not follow from the fault list"
if [ "$selftest" = 0 ]; then
  "$root/scripts/pattern_replay.sh" --netlist "$work/netlist.v" --patterns "$patterns" --source-dir "$sources" \
    --work "$work/replay" | sed 's/^/  /'
  [ "${PIPESTATUS[0]}" = 0 ] || fail "the replay of $patterns did not pass"
else
  # The replay's self-test replays the set on the netlist first, then on the damaged copies
  python3 "$root/scripts/atpg_check.py" --fault-list "$fault_list" --summary "$summary" --patterns "$patterns" \
    --selftest "$work/check-selftest" || fail "the fault list check's self-test did not pass"

  # Find the memory test points, where planted faults must fail the replay too
  python3 "$root/scripts/atpg.py" test-points --work "$work/model" --out "$work/test_points.tsv" --selftest \
    > "$work/test_points.log" 2>&1 || { cat "$work/test_points.log"; fail "test point search failed"; }
  grep -v '^atpg: g_' "$work/test_points.log" | sed 's/^/  /'
  plant=()
  if grep -q -v '^#' "$work/test_points.tsv"; then
    plant=(--plant "$work/test_points.tsv")
  else
    say "no macro with an observe register and a read data bypass, so no fault is planted there"
  fi
  "$root/scripts/pattern_replay.sh" --selftest --netlist "$work/netlist.v" --patterns "$patterns" \
    --fault-list "$fault_list" "${preload_copy[@]}" --source-dir "$sources" --work "$work/replay" "${plant[@]}" \
    | grep -v 'compared so far' | sed 's/^/  /'
  [ "${PIPESTATUS[0]}" = 0 ] || fail "the replay or its self-test did not pass"
fi

# Hold the lower bound of the test coverage to the gate
if [ "$min_coverage" = 0 ]; then
  say "no coverage gate: $(grep '^test coverage' "${summary%.json}.txt")"
else
  status=0
  python3 "$root/scripts/atpg_check.py" --fault-list "$fault_list" --summary "$summary" --patterns "$patterns" \
    --min-coverage "$min_coverage" > "$work/gate.log" 2>&1 || status=$?
  tail -1 "$work/gate.log" | sed 's/^/  /'
  [ "$status" = 0 ] || fail "test coverage below the gate of $min_coverage%, figures in ${summary%.json}.txt"
fi
say "PASS: $(grep -c '^pattern ' "$patterns") patterns replayed, figures in ${summary%.json}.txt, after $(( $(date +%s) - start )) s"
