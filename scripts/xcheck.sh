#!/usr/bin/env bash
# Unknown control outputs after reset

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$root
netlist=""
work="$root/build/xcheck"
seed=1
selftest=0
time_limit=600
plusargs=()

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --source-dir) sources=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "usage: $0 [--netlist FILE] [--source-dir DIR] [--work DIR] [--seed N] [--selftest] [+PLUSARG ...]" >&2
       exit 2 ;;
  esac
done

say() {
  echo "xcheck: $*"
}

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

mkdir -p "$work"
work=$(cd "$work" && pwd)

# List the design, the macro models and the testbench
file_list=$work/files.f
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  netlist=$(realpath "$netlist")
  "$root/scripts/cell_models.sh" "$work/cells.v" || fail "no cell models"
  printf '%s\n' "$netlist" "-v $work/cells.v" > "$file_list"
  design="netlist $netlist"
else
  [ -f "$sources/rtl/atu.sv" ] || fail "$sources/rtl/atu.sv not found"
  platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
  clock_gate_model=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  [ -f "$clock_gate_model" ] || fail "clock gate model $clock_gate_model not found"
  {
    echo "$sources/rtl/atu_pkg.sv"
    ls "$sources"/rtl/*.sv | grep -v '/atu_pkg\.sv$'
    echo "-v $clock_gate_model"
  } > "$file_list"
  design="RTL of $sources/rtl"
fi
for model in fakeram_256x64 fakeram7_64x28 fakeregfile_32x46; do
  [ -f "$sources/sim/macros/$model.sv" ] || fail "macro model $model not found"
  echo "$sources/sim/macros/$model.sv" >> "$file_list"
done
echo "$sources/sim/macros/atu_macro_array.sv" >> "$file_list"
echo "$sources/sim/common/atu_harness.sv" >> "$file_list"
echo "$sources/sim/xcheck/tb_xcheck.sv" >> "$file_list"
netlist_run=0
[ -n "$netlist" ] && netlist_run=1

# Run once, print its progress, and return 0 only on a clean pass
run() {
  local name=$1
  shift
  local log=$work/$name.log
  local start status
  start=$(date +%s)
  say "run $name on the $design, seed $seed $*"
  status=0
  timeout "$time_limit" "$root/tools/xcheck_sim.sh" "$file_list" "$seed" "$netlist_run" "$log" "$@" || status=$?
  grep -E '^\[|^XCHECK' "$log" | sed 's/^/  /' | head -60
  say "$name ended with exit $status after $(( $(date +%s) - start )) s, log $log"
  if [ "$status" = 124 ]; then
    say "$name timed out after $time_limit s"
    return 1
  fi
  [ "$status" = 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q '^XCHECK FAIL' "$log"
}

# Check that a run without each reset is caught
if [ "$selftest" = 1 ]; then
  for skip in core axi; do
    if run "selftest_no_${skip}_reset" "+skip_${skip}_reset" "${plusargs[@]}"; then
      fail "the run without the $skip reset passed"
    fi
    grep -q 'UNKNOWN' "$work/selftest_no_${skip}_reset.log" ||
      fail "the run without the $skip reset failed without reporting an unknown output"
    say "the run without the $skip reset failed on unknown outputs, as it must"
  done
  say "PASS: self-test, both runs without a reset were caught"
  exit 0
fi

run xcheck "${plusargs[@]}" || fail "unknown control outputs or incomplete run on the $design"
say "PASS: no unknown control output on the $design"
