#!/usr/bin/env bash
# MBIST proof through the TAP

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
netlist=""
sources=""
cases=""
work="$root/build/mbist_proof"
seed=1

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --sources) sources=$2; shift 2 ;;
    --source-dir) source_dir=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--sources FILE.f] [--source-dir DIR] [--cases FILE] [--work DIR]" >&2; exit 2 ;;
  esac
done

say() {
  echo "mbist_proof: $*"
}

fail() {
  echo "mbist_proof: FAILED: $*" >&2
  exit 1
}

mkdir -p "$work"
work=$(cd "$work" && pwd)

# List the design sources
cell_dir=$platform/verilog/stdcell
design_list=$work/design.f
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  netlist=$(realpath "$netlist")
  [ -d "$cell_dir" ] || fail "cell models not found in $cell_dir"

  # Build cell models for every threshold voltage from the kit's RVT models,
  # because the netlist uses LVT and SLVT cells too
  cells=$work/cells.v
  awk '/^primitive/,/^endprimitive/' "$cell_dir"/asap7sc7p5t_*_RVT_*.v |
    awk '/^primitive/ { name = $2; sub(/[ (].*/, "", name); keep = !(name in seen); seen[name] = 1 } keep' > "$cells"
  for suffix in R L SL; do
    awk '/^module/,/^endmodule/' "$cell_dir"/asap7sc7p5t_*_RVT_*.v |
      sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$suffix/g" >> "$cells"
  done
  printf '%s\n' "$netlist" "-v $cells" > "$design_list"
  say "netlist $netlist"
elif [ -n "$sources" ]; then
  [ -f "$sources" ] || fail "source list $sources not found"
  cp "$sources" "$design_list"
  printf '%s\n' "-v $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$design_list"
  say "sources from $sources"
else
  [ -f "$source_dir/rtl/atu.sv" ] || fail "$source_dir/rtl/atu.sv not found"
  {
    echo "$source_dir/rtl/atu_pkg.sv"
    ls "$source_dir"/rtl/*.sv | grep -v '/atu_pkg\.sv$'
    echo "-v $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  } > "$design_list"
  say "RTL of $source_dir/rtl"
fi

file_list=$work/files.f
{
  cat "$design_list"
  echo "$source_dir/sim/macros/fakeram_256x64.sv"
  echo "$source_dir/sim/macros/fakeram7_64x28.sv"
  echo "$source_dir/sim/macros/fakeregfile_32x46.sv"
  echo "$source_dir/sim/macros/atu_macro_array.sv"
  echo "$source_dir/sim/common/atu_harness.sv"
  echo "$source_dir/sim/mbist/tb_mbist_proof.sv"
} > "$file_list"

# Place one stuck bit in each macro, rows spread over its depth. A case
# reads MACRO PATTERN ROW BIT VALUE, and PATTERN is a substring of the
# instance path of one macro model.
case_file=$work/cases.txt
if [ -n "$cases" ]; then
  [ -f "$cases" ] || fail "case file $cases not found"
  cp "$cases" "$case_file"
else
  cat > "$case_file" <<'CASES'
0 g_bank[0] 13 0 1
1 g_bank[1] 255 63 0
2 g_bank[2] 128 31 1
3 g_bank[3] 77 5 0
4 g_bank[4] 1 40 1
5 g_bank[5] 200 33 0
6 g_bank[6] 254 62 1
7 g_bank[7] 0 7 0
8 g_tag[0] 63 27 1
9 g_tag[1] 40 0 0
10 g_queue[0] 31 45 1
11 g_queue[1] 0 12 0
12 g_queue[2] 17 30 1
CASES
fi

# Run one case and check its log
run_case() {
  local name=$1
  shift
  local log=$work/$name.log
  say "run $name"
  if ! "$root/tools/mbist_sim.sh" "$file_list" "$seed" "$log" "$@"; then
    grep -i "error" "$log" | head -5 >&2 || true
    fail "$name: simulation failed, see $log"
  fi
  grep -q "MBIST PROOF RUN PASSED" "$log" || fail "$name: no pass line in $log"
  injected=$(grep -c "stuck at" "$log" || true)
}

# Clean run
run_case clean +expect_macro=-1
[ "$injected" = 0 ] || fail "clean: $injected stuck bits reported"
grep -E "^(IDCODE|MBIST done|pass)" "$work/clean.log" | sed 's/^/  /'
say "clean run passed every macro"

# One run per stuck bit
count=0
while read -r macro pattern row bit value; do
  [ -z "$macro" ] && continue
  case $macro in \#*) continue ;; esac
  name=stuck_$macro
  run_case "$name" +expect_macro="$macro" +expect_addr="$row" \
    +stuck_macro="$pattern" +stuck_row="$row" +stuck_bit="$bit" +stuck_value="$value"
  [ "$injected" = 1 ] || fail "$name: pattern $pattern matched $injected macro models"
  grep -E "stuck at|failed first" "$work/$name.log" | sed 's/^/  /'
  say "macro $macro flagged alone, first failing address $row"
  count=$((count + 1))
done < "$case_file"

[ "$count" -gt 0 ] || fail "no faulty cases run"
say "PASSED: clean run and $count faulty runs"
