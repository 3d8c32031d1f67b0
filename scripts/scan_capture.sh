#!/usr/bin/env bash
# Scan capture of the final netlist against the pre-scan netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$root
netlist="$root/build/atu/6_final.v"
prescan="$root/build/atu/1_synth.v"
chains="$root/build/atu/3_scan_chains.tsv"
work="$root/build/scan_capture"
seed=1
selftest=0
time_limit=600
chain_count=16
# Compare at least 12 patterns of 9,500 flops
min_bits=114000

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --prescan) prescan=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --source-dir) sources=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "usage: $0 [--netlist FILE] [--prescan FILE] [--chains FILE.tsv] [--source-dir DIR] [--work DIR] [--seed N]" \
         "[--selftest]" >&2
       exit 2 ;;
  esac
done

check=scan_capture
. "$root/scripts/scan_common.sh"

[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$prescan" ] || fail "pre-scan netlist $prescan not found"
[ -f "$chains" ] || fail "chain definition $chains not found"
require_macro_models
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Take copies, since the flow may rewrite them during the run
copy_input netlist "$netlist" "$work/netlist.v"
copy_input "pre-scan netlist" "$prescan" "$work/prescan.v"
copy_input chains "$chains" "$work/chains.tsv"
"$root/scripts/cell_models.sh" "$work/cells.v" || fail "no cell models"

# Turn a pre-scan netlist into the reference: its top renamed, so that it can sit beside the final
# netlist, and its DFFHQN registers made settable
make_reference() {
  local source=$1
  local output=$2
  local modules
  modules=$(grep -c '^\s*module ' "$source" || true)
  [ "$modules" = 1 ] || { say "pre-scan netlist holds $modules modules, expected one flat module"; return 1; }
  sed -E -e 's/^(\s*)module atu\b/\1module atu_prescan/' \
    -e 's/^(\s*)DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL) /\1prescan_register /' "$source" > "$output"
  grep -q '^\s*module atu_prescan\b' "$output" || { say "no module atu in the pre-scan netlist"; return 1; }
  say "reference: $(grep -c '^\s*prescan_register ' "$output") registers of the pre-scan netlist made settable"
}

# Read a chain definition, and write the sizes, names, clocks and register accesses of its flops.
# Its columns are found by the names in its header row. Every flop must be a register of the reference.
prepare() {
  local definition=$1
  local reference=$2
  local dir=$3
  mkdir -p "$dir"
  awk '/^[[:space:]]*prescan_register / { name = $2; sub(/^\\/, "", name); print name }' \
    "$reference" > "$dir/registers.txt"
  awk '/^[[:space:]]*(fakeram|fakeregfile)[A-Za-z0-9_]* / { name = $2; sub(/^\\/, "", name); print name }' \
    "$work/netlist.v" > "$dir/macros.txt"
  awk -F'\t' -v chain_count="$chain_count" -v sizes="$dir/capture_sizes.svh" -v registers="$dir/registers.txt" \
    -v macros="$dir/macros.txt" -v accesses="$dir/capture_registers.svh" '
    function problem(text) {
      if (++problems <= 20) print "chain definition, line " FNR ": " text > "/dev/stderr"
      bad = 1
    }
    FILENAME == registers { settable[$1] = 1; next }
    FILENAME == macros { macro[++macro_count] = $1; next }
    /^#/ || NF == 0 { next }
    !header {
      for (i = 1; i <= NF; i++) column[$i] = i
      split("chain position kind instance clock", wanted, " ")
      for (i in wanted) {
        if (!(wanted[i] in column)) problem("no column " wanted[i] " in the header")
      }
      header = 1
      if (bad) exit 1
      next
    }
    {
      chain = $(column["chain"]) + 0
      kind = $(column["kind"])
      clock = $(column["clock"])
      name = $(column["instance"])
      gsub(/\\/, "", name)
      if (chain < 0 || chain >= chain_count) { problem("chain " chain " out of range"); next }
      if (kind == "lockup") next
      if (kind != "flop") { problem("unknown kind " kind); next }
      if (clock == "clk") domain = "DOMAIN_CLK"
      else if (clock == "axi_clk") domain = "DOMAIN_AXI"
      else { problem("flop " name " on clock " clock); next }
      if (!(name in settable)) problem("flop " name " is no register of the pre-scan netlist")
      if (name in seen) problem("flop " name " listed twice")
      seen[name] = 1
      position = flops[chain]++
      describe[++count] = sprintf("    flop_name[%d][%d] = \"%s\";\n    flop_domain[%d][%d] = %s;", chain, position,
        name, chain, position, domain)
      set[count] = sprintf("    reference.\\%s .state = loaded[%d][%d];", name, chain, position)
      get[count] = sprintf("    expected[%d][%d] = reference.\\%s .state;", chain, position, name)
      probe[count] = sprintf("    observed[%d][%d] = !harness.dut.\\%s .QN;", chain, position, name)
    }
    END {
      if (!header) problem("no header row")
      if (macro_count == 0) problem("no macro in the final netlist")
      longest = 0
      for (chain = 0; chain < chain_count; chain++) {
        if (flops[chain] == 0) problem("chain " chain " has no flops")
        if (flops[chain] > longest) longest = flops[chain]
      }
      header_line = "  // Generated by scripts/scan_capture.sh from the chain definition and the final netlist"
      print header_line > sizes
      printf "  localparam int LONGEST = %d;\n", longest > sizes
      printf "  localparam int MACROS = %d;\n", macro_count > sizes
      print header_line > accesses
      print "  task automatic describe_chains();" > accesses
      for (chain = 0; chain < chain_count; chain++) printf "    chain_flops[%d] = %d;\n", chain, flops[chain] > accesses
      for (i = 1; i <= count; i++) print describe[i] > accesses
      print "  endtask\n\n  task automatic load_pre_scan_netlist();" > accesses
      for (i = 1; i <= count; i++) print set[i] > accesses
      print "  endtask\n\n  task automatic read_pre_scan_netlist();" > accesses
      for (i = 1; i <= count; i++) print get[i] > accesses
      print "  endtask\n\n  task automatic read_scan_netlist();" > accesses
      for (i = 1; i <= count; i++) print probe[i] > accesses
      print "  endtask\n\n  task automatic drive_macro_outputs();\n    logic [63:0] word;" > accesses
      for (i = 1; i <= macro_count; i++) {
        print "    word = {$urandom, $urandom};" > accesses
        printf "    harness.dut.\\%s .array.read_data = word;\n", macro[i] > accesses
        printf "    reference.\\%s .array.read_data = word;\n", macro[i] > accesses
      }
      print "  endtask" > accesses
      printf "%d flops in %d chains, %d macros\n", count, chain_count, macro_count
      exit bad
    }' "$dir/registers.txt" "$dir/macros.txt" "$definition"
}

# List the registers of the final netlist that no chain holds, which the capture cannot compare
outside_chains() {
  local definition=$1
  awk -F'\t' '
    FILENAME != ARGV[2] && /^#/ { next }
    FILENAME != ARGV[2] && !header { for (i = 1; i <= NF; i++) column[$i] = i; header = 1; next }
    FILENAME != ARGV[2] { name = $(column["instance"]); gsub(/\\/, "", name); chained[name] = 1; next }
    {
      split($0, field, " ")
      if (field[1] !~ /^(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_/) next
      name = field[2]
      sub(/^\\/, "", name)
      if (name in chained) next
      if (name ~ /^u_tap\./) { tap++; next }
      other[++others] = name
      type[others] = field[1]
    }
    END {
      printf "outside the chains, not compared: %d TAP registers, on tck, which stays low\n", tap
      for (i = 1; i <= others; i++) {
        print "outside the chains, not compared: " other[i] " (" type[i] ")"
      }
    }' "$definition" "$work/netlist.v"
}

# Simulate one reference and chain definition against the final netlist, and return 0 only on a clean pass
simulator=$root/tools/capture_sim.sh
log_lines='^\[|^[0-9]+ flops|^read data|^pattern|registers|^scan_out|^CAPTURE'
log_limit=80
verdict=CAPTURE

run() {
  local name=$1
  local reference=$2
  local definition=$3
  local dir=$work/$name
  local start
  start=$(date +%s)
  rm -f "$dir/sim.log"
  prepare "$definition" "$reference" "$dir" | sed 's/^/  /'
  [ "${PIPESTATUS[0]}" = 0 ] || { say "$name: chain definition rejected"; return 1; }
  write_file_list "$dir" "$work/netlist.v" "$reference" -- "$sources/sim/scan/prescan_register.sv" \
    "$sources/sim/common/atu_harness.sv" "$sources/sim/scan/tb_scan_capture.sv" > "$dir/files.f"
  simulate "$name" "$start" +min_bits="$min_bits"
}

make_reference "$work/prescan.v" "$work/reference.v" || fail "pre-scan netlist rejected"
outside_chains "$work/chains.tsv" | sed 's/^/  /'

if [ "$selftest" = 0 ]; then
  run capture "$work/reference.v" "$work/chains.tsv" || fail "the capture check did not pass"
  say "PASS: every chain captures the next state of the pre-scan netlist"
  exit 0
fi

# Turn the inverter in front of one clk register's D input into a buffer, in a copy of the reference
broken=$work/reference_one_gate_changed.v
awk '
  /^[[:space:]]*[A-Za-z][A-Za-z0-9_]* [^ ]+ +\($/ { type = $1; instance = $2; text = ""; inside = 1 }
  inside { text = text $0 "\n" }
  inside && /\);[[:space:]]*$/ {
    inside = 0
    if (type == "prescan_register" && text ~ /\.CLK\(clk\)/ && match(text, /\.D\([^)]*\)/)) {
      registers++
      register_net[registers] = substr(text, RSTART + 3, RLENGTH - 4)
      register_name[registers] = instance
    }
    if (type ~ /^INVx/ && match(text, /\.Y\([^)]*\)/)) {
      inverter[substr(text, RSTART + 3, RLENGTH - 4)] = instance
    }
  }
  END {
    for (i = 1; i <= registers; i++) {
      if (register_net[i] in inverter) { print inverter[register_net[i]] "\t" register_name[i]; exit }
    }
  }' "$work/reference.v" > "$work/changed_gate.txt"
[ -s "$work/changed_gate.txt" ] || fail "no inverter drives a register on clk"
read -r gate register < "$work/changed_gate.txt"
awk -v gate="$gate" '
  !done && ($2 == gate) && $1 ~ /^INVx/ { sub(/INVx[0-9a-z]+_ASAP7_75t_(R|L|SL)/, "BUFx2_ASAP7_75t_R"); done = 1 }
  { print }' "$work/reference.v" > "$broken"
cmp -s "$work/reference.v" "$broken" && fail "inverter $gate not changed"
say "self-test 1: inverter $gate before register ${register#\\} made a buffer, $broken"
if run selftest_one_gate_changed "$broken" "$work/chains.tsv"; then
  fail "the reference with one gate changed passed"
fi
grep -qF "(${register#\\}, clk) captured" "$work/selftest_one_gate_changed/sim.log" ||
  fail "the reference with one gate changed failed without a mismatch at ${register#\\}"
say "self-test 1 caught: register ${register#\\} differs from the damaged reference"

# Swap two flops of chain 3 in a copy of the chain definition
swapped=$work/chains_two_flops_swapped.tsv
awk -F'\t' -v OFS='\t' '
  /^#/ || NF == 0 { print; next }
  !header { for (i = 1; i <= NF; i++) column[$i] = i; header = 1; print; next }
  { line[NR] = $0; order[++rows] = NR }
  $(column["chain"]) == 3 && $(column["kind"]) == "flop" {
    if ($(column["position"]) == 100) first = NR
    if ($(column["position"]) == 300) second = NR
  }
  END {
    if (!first || !second) exit 1
    split(line[first], a, "\t")
    split(line[second], b, "\t")
    swap = a[column["instance"]]
    a[column["instance"]] = b[column["instance"]]
    b[column["instance"]] = swap
    for (i = 1; i <= rows; i++) {
      n = order[i]
      if (n == first || n == second) {
        out = ""
        for (j = 1; j <= length(a); j++) out = out (j > 1 ? OFS : "") (n == first ? a[j] : b[j])
        print out
      } else {
        print line[n]
      }
    }
  }' "$work/chains.tsv" > "$swapped" || fail "chain 3 has no flops at positions 100 and 300"
say "self-test 2: flops 100 and 300 of chain 3 swapped, $swapped"
if run selftest_two_flops_swapped "$work/reference.v" "$swapped"; then
  fail "the definition with two flops swapped passed"
fi
grep -q '^CAPTURE FAIL' "$work/selftest_two_flops_swapped/sim.log" ||
  fail "the definition with two flops swapped failed without a capture mismatch"
say "PASS: self-test, a changed gate and two swapped flops were both caught"
