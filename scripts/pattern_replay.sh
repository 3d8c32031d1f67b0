#!/usr/bin/env bash
# Serial replay of scan patterns on the final netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$root
netlist="$root/build/atu/6_final.v"
patterns=""
fault_list=""
preload_copy=""
plant=""
work="$root/build/pattern_replay"
seed=1
selftest=0

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --patterns) patterns=$2; shift 2 ;;
    --fault-list) fault_list=$2; shift 2 ;;
    --preload-selftest) preload_copy=$2; shift 2 ;;
    --plant) plant=$2; shift 2 ;;
    --source-dir) sources=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "usage: $0 --patterns FILE [--netlist FILE] [--source-dir DIR] [--work DIR] [--seed N]" \
         "[--selftest --fault-list FILE.tsv --preload-selftest FILE] [--plant FILE.tsv]" >&2
       exit 2 ;;
  esac
done

check=pattern_replay
. "$root/scripts/scan_common.sh"

[ -n "$patterns" ] || fail "no pattern file given (--patterns FILE)"
[ -f "$patterns" ] || fail "pattern file $patterns not found"
[ -f "$netlist" ] || fail "netlist $netlist not found"
if [ "$selftest" = 1 ]; then
  [ -n "$fault_list" ] || fail "the self-test needs a fault list (--fault-list FILE)"
  [ -f "$fault_list" ] || fail "fault list $fault_list not found"
  [ -n "$preload_copy" ] || fail "the self-test needs a pattern file whose preload opens an observe gate" \
    "(--preload-selftest FILE)"
  [ -f "$preload_copy" ] || fail "pattern file $preload_copy not found"
fi
[ -z "$plant" ] || [ -f "$plant" ] || fail "list of faults to plant $plant not found"
require_macro_models
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Take copies, since the flow and the pattern generator may rewrite them during the run
copy_input netlist "$netlist" "$work/netlist.v"
copy_input patterns "$patterns" "$work/patterns.txt"
[ "$selftest" = 0 ] || copy_input "fault list" "$fault_list" "$work/faults.tsv"
[ "$selftest" = 0 ] || copy_input "preload self-test patterns" "$preload_copy" "$work/patterns_gate_open.txt"
[ -z "$plant" ] || copy_input "faults to plant" "$plant" "$work/plant.tsv"
"$root/scripts/cell_models.sh" "$work/cells.v" || fail "no cell models"

# List the ports of the netlist's module header as direction, msb, lsb and name, with - for a scalar
awk '
  /^[[:space:]]*(wire|assign|endmodule)[[:space:]]/ && ports > 0 { exit }
  /^[[:space:]]*(input|output|inout)[[:space:]]/ {
    line = $0
    sub(/;.*/, "", line)
    split(line, word, " ")
    direction = word[1]
    msb = "-"
    lsb = "-"
    rest = line
    sub(/^[[:space:]]*(input|output|inout)[[:space:]]*/, "", rest)
    if (match(rest, /^\[[0-9]+:[0-9]+\]/)) {
      range = substr(rest, 2, RLENGTH - 2)
      split(range, bound, ":")
      msb = bound[1]
      lsb = bound[2]
      rest = substr(rest, RLENGTH + 1)
    }
    count = split(rest, name, /[[:space:],]+/)
    for (i = 1; i <= count; i++) {
      if (name[i] != "") {
        print direction, msb, lsb, name[i]
        ports++
      }
    }
  }' "$work/netlist.v" > "$work/ports.txt"
[ -s "$work/ports.txt" ] || fail "no ports in the module header of the netlist"
say "$(wc -l < "$work/ports.txt") ports in the netlist"

# Check a pattern file line by line and turn it into the bench's stream: per pattern a line with index, kind and
# capture, the scan_in strings by chain, the force and measure strings (- without capture) and the scan_out
# strings by chain. Write the port accesses and print the counts. Any malformed line rejects the file.
convert() {
  local source=$1
  local dir=$2
  mkdir -p "$dir"
  awk -v ports="$work/ports.txt" -v stream="$dir/stream.txt" -v accesses="$dir/replay_ports.svh" \
    -v counts="$dir/counts.txt" '
    function problem(text) {
      if (++problems <= 20) print "pattern file, line " FNR ": " text > "/dev/stderr"
      bad = 1
    }
    function fatal(text) {
      problem(text)
      fatal_error = 1
      exit 1
    }
    function fields(count) {
      if (NF != count) fatal($1 " line with " NF " fields, expected " count)
    }
    function whole(text) {
      return text ~ /^[0-9]+$/
    }
    function string_of(text, length_wanted, characters, label) {
      if (text !~ characters) problem(label " holds characters other than " (characters ~ /X/ ? "0, 1 and X" : "0 and 1"))
      if (length(text) != length_wanted) problem(label " of " length(text) " characters, expected " length_wanted)
    }
    function positive_count(keyword) {
      if ($1 != keyword) fatal("expected " keyword ", found " $1)
      fields(2)
      if (!whole($2) || $2 + 0 < 1) fatal(keyword " " $2 " is no positive count")
      return $2 + 0
    }
    FILENAME == ports {
      if ($2 == "-") {
        direction[$4] = $1
      } else {
        low = $3 + 0 < $2 + 0 ? $3 + 0 : $2 + 0
        high = $3 + 0 < $2 + 0 ? $2 + 0 : $3 + 0
        for (i = low; i <= high; i++) direction[$4 "[" i "]"] = $1
        width[$4] = high - low + 1
      }
      next
    }
    FNR == 1 {
      stage = "format"
      split("rst_n 1 axi_rst_n 1 trst_n 1 tck 0 tms 0 tdi 0", pair, " ")
      for (i = 1; i < 12; i += 2) entry[pair[i]] = pair[i + 1]
      last_index = -1
    }
    /^#/ || /^[ \t]*$/ { next }

    # Header
    stage == "format" {
      fields(3)
      if ($1 != "format" || $2 != "atu-scan-patterns" || $3 != "1") fatal("expected format atu-scan-patterns 1")
      stage = "chains"
      next
    }
    stage == "chains" {
      if ($1 != "chains") fatal("expected chains, found " $1)
      fields(2)
      if (!whole($2) || $2 + 0 != width["scan_in"] || $2 + 0 != width["scan_out"])
        fatal("chains " $2 ", but the netlist has " width["scan_in"] " scan inputs and " width["scan_out"] " scan outputs")
      chains = $2 + 0
      stage = "shift"
      next
    }
    stage == "shift" {
      shift_length = positive_count("shift")
      stage = "holds"
      next
    }
    stage == "holds" && $1 == "hold" {
      fields(3)
      name = $2
      if (direction[name] != "input") problem("hold " name ": no input port bit of the netlist")
      else if (name == "clk" || name == "axi_clk" || name == "scan_en" || name ~ /^scan_in\[/)
        problem("hold " name ": the replay drives this port itself")
      else if (name in held) problem("hold " name " given twice")
      else if ($3 != "0" && $3 != "1") problem("hold " name " " $3 ": value not 0 or 1")
      else if ((name in entry) && $3 != entry[name]) problem("hold " name " " $3 " would leave scan mode, expected " entry[name])
      held[name] = $3
      hold_name[++holds] = name
      next
    }
    stage == "holds" {
      for (name in entry) {
        if (!(name in held)) problem("no hold line for " name)
      }
      if ($1 != "inputs") fatal("expected hold or inputs, found " $1)
      inputs = positive_count("inputs")
      stage = inputs > 0 ? "input" : "outputs"
      next
    }
    stage == "input" {
      if ($1 != "input") fatal("expected input " input_count + 1 " of " inputs ", found " $1)
      fields(2)
      name = $2
      if (direction[name] != "input") problem("input " name ": no input port bit of the netlist")
      else if (name ~ /^(clk|axi_clk|scan_en|tck|trst_n|rst_n|axi_rst_n)$/ || name ~ /^scan_in\[/)
        problem("input " name ": no functional input, the replay or scan-mode entry drives it")
      else if (name in held) problem("input " name " is also held")
      else if (name in forced) problem("input " name " given twice")
      forced[name] = 1
      input_name[++input_count] = name
      if (input_count == inputs) stage = "outputs"
      next
    }
    stage == "outputs" {
      outputs = positive_count("outputs")
      stage = "output"
      next
    }
    stage == "output" {
      if ($1 != "output") fatal("expected output " output_count + 1 " of " outputs ", found " $1)
      fields(2)
      name = $2
      if (direction[name] != "output") problem("output " name ": no output port bit of the netlist")
      else if (name in measured) problem("output " name " given twice")
      measured[name] = 1
      output_name[++output_count] = name
      if (output_count == outputs) stage = "patterns"
      next
    }

    # Patterns
    stage == "patterns" {
      if ($1 != "pattern") fatal("expected pattern, found " $1)
      fields(4)
      if (preload_index != "") problem("pattern " $2 " after the preload pattern " preload_index ", which must be last")
      if (!whole($2)) problem("pattern index " $2 " is no whole number")
      else if ($2 + 0 <= last_index) problem("pattern index " $2 " after " last_index ", indices must rise")
      last_index = $2 + 0
      pattern_index = $2 + 0
      kind = $3
      capture = $4
      if (kind != "chain_test" && kind != "random" && kind != "deterministic" && kind != "preload")
        problem("pattern kind " kind " unknown")
      if (capture != "none" && capture != "clk" && capture != "axi_clk" && capture != "both")
        problem("capture " capture " unknown")
      if (kind == "preload") {
        preload_index = pattern_index
        if (capture != "none") problem("preload pattern " pattern_index " with capture " capture ", expected none")
      }
      for (chain = 0; chain < chains; chain++) {
        load[chain] = ""
        unload[chain] = ""
      }
      force_bits = "-"
      measure_bits = "-"
      lines_seen = 0
      stage = "scan_in"
      next
    }
    stage == "scan_in" || stage == "scan_out" {
      if ($1 != stage) fatal("expected " stage " " lines_seen + 1 " of " chains " in pattern " pattern_index ", found " $1)
      fields(3)
      chain = $2
      if (!whole(chain) || chain + 0 >= chains) { problem(stage " chain " chain " out of range"); next }
      chain = chain + 0
      if (stage == "scan_in") {
        if (load[chain] != "") problem("scan_in of chain " chain " given twice")
        string_of($3, shift_length, "^[01]+$", "scan_in of chain " chain)
        load[chain] = $3
      } else {
        if (unload[chain] != "") problem("scan_out of chain " chain " given twice")
        string_of($3, shift_length, "^[01X]+$", "scan_out of chain " chain)
        if (kind == "preload" && $3 ~ /[01]/) problem("scan_out of chain " chain " of the preload pattern is not all X")
        unload[chain] = $3
      }
      if (++lines_seen < chains) next
      lines_seen = 0
      if (stage == "scan_out") stage = "end"
      else stage = capture == "none" ? "scan_out" : "force"
      next
    }
    stage == "force" {
      if ($1 != "force") fatal("expected force in pattern " pattern_index " with capture " capture ", found " $1)
      fields(2)
      string_of($2, inputs, "^[01]+$", "force")
      force_bits = $2
      stage = "measure"
      next
    }
    stage == "measure" {
      if ($1 != "measure") fatal("expected measure in pattern " pattern_index ", found " $1)
      fields(2)
      string_of($2, outputs, "^[01X]+$", "measure")
      measure_bits = $2
      stage = "scan_out"
      next
    }
    stage == "end" {
      if ($1 != "end") fatal("expected end of pattern " pattern_index ", found " $1)
      fields(1)
      print pattern_index, kind, capture > stream
      for (chain = 0; chain < chains; chain++) print load[chain] > stream
      print force_bits > stream
      print measure_bits > stream
      for (chain = 0; chain < chains; chain++) print unload[chain] > stream
      pattern_count++
      kinds[kind]++
      captures[capture]++
      stage = "patterns"
      next
    }

    END {
      if (fatal_error) exit 1
      if (stage == "format") problem("no format line")
      else if (stage ~ /^(scan_in|scan_out|force|measure|end)$/) problem("pattern " pattern_index " has no end line")
      else if (stage != "patterns") problem("the file ends inside the header, before its " stage " line")
      else if (pattern_count == 0) problem("no pattern")
      else if (preload_index == "") problem("no preload pattern at the end, which the test needs before MBIST")
      if (bad) exit 1
      header_line = "  // Generated by scripts/pattern_replay.sh from the pattern file and the ports of the netlist"
      print header_line > accesses
      printf "  localparam int INPUTS = %d;\n  localparam int OUTPUTS = %d;\n\n", inputs, outputs > accesses
      print "  string output_name [OUTPUTS];\n  logic  observed_output [OUTPUTS];\n" > accesses
      print "  task automatic name_outputs();" > accesses
      for (i = 1; i <= outputs; i++) printf "    output_name[%d] = \"%s\";\n", i - 1, output_name[i] > accesses
      print "  endtask\n\n  task automatic hold_ports();" > accesses
      for (i = 1; i <= holds; i++) printf "    harness.%s = 1%sb%s;\n", hold_name[i], "\047", held[hold_name[i]] > accesses
      print "  endtask\n\n  task automatic drive_inputs(input string bits);" > accesses
      for (i = 1; i <= inputs; i++) printf "    harness.%s = bits[%d] == \"1\";\n", input_name[i], i - 1 > accesses
      print "  endtask\n\n  task automatic read_outputs();" > accesses
      for (i = 1; i <= outputs; i++) printf "    observed_output[%d] = harness.%s;\n", i - 1, output_name[i] > accesses
      print "  endtask" > accesses
      printf "%d %d %d\n", pattern_count, chains, shift_length > counts
      printf "%d patterns (%d chain_test, %d random, %d deterministic, %d preload), " \
        "capture %d none, %d clk, %d axi_clk, %d both\n", pattern_count, kinds["chain_test"], kinds["random"], kinds["deterministic"], kinds["preload"],
        captures["none"], captures["clk"], captures["axi_clk"], captures["both"]
      printf "%d chains of %d shift cycles, %d held ports, %d inputs, %d outputs\n", chains, shift_length, holds, inputs,
        outputs
    }' "$work/ports.txt" "$source"
}

# Write the bench's references to the observe flops and the test_mode flop of a netlist, each read in the sense
# of Q, from QN where the cell has no Q
observe_access() {
  local design=$1
  local accesses=$2
  awk -v accesses="$accesses" '
    function reference(name, pin) {
      return (pin == "QN" ? "!" : "") "harness.dut.\\" name " ." pin
    }
    /^[ \t]*[A-Za-z][A-Za-z0-9_]* [^ ]+ +\(/ {
      name = $2
      sub(/^\\/, "", name)
      watched = name ~ /\.observe\[[0-9]+\]\$_DFF_P_$/ || name ~ /^u_tap\.test_mode\$/
      pin = ""
    }
    watched && pin == "" && /\.QN\(/ { pin = "QN" }
    watched && /\.Q\(/ { pin = "Q" }
    watched && /\);[ \t]*$/ {
      watched = 0
      if (pin == "") {
        print "instance " name " has neither Q nor QN connected" > "/dev/stderr"
        bad = 1
      } else if (name ~ /^u_tap/) {
        test_mode_flops++
        test_mode = reference(name, pin)
      } else {
        observe_name[++observe_flops] = name
        observe_reference[observe_flops] = reference(name, pin)
      }
    }
    END {
      if (observe_flops == 0) {
        print "no observe flop in the netlist" > "/dev/stderr"
        bad = 1
      }
      if (test_mode_flops != 1) {
        print test_mode_flops + 0 " test_mode flops in the netlist, expected 1" > "/dev/stderr"
        bad = 1
      }
      if (bad) exit 1
      print "  // Generated by scripts/pattern_replay.sh from the instance names of the netlist" > accesses
      printf "  localparam int OBSERVE_FLOPS = %d;\n\n", observe_flops > accesses
      print "  string observe_name [OBSERVE_FLOPS];\n  logic  observe_state [OBSERVE_FLOPS];\n" > accesses
      print "  task automatic name_observe_flops();" > accesses
      for (i = 1; i <= observe_flops; i++) printf "    observe_name[%d] = \"%s\";\n", i - 1, observe_name[i] > accesses
      print "  endtask\n\n  task automatic read_observe_flops();" > accesses
      for (i = 1; i <= observe_flops; i++)
        printf "    observe_state[%d] = %s;\n", i - 1, observe_reference[i] > accesses
      print "  endtask\n\n  function automatic logic test_mode_state();" > accesses
      print "    return " test_mode ";" > accesses
      print "  endfunction" > accesses
      print observe_flops " observe flops and the test_mode flop found in the netlist"
    }' "$design"
}

# Replay one pattern file on one netlist, and return 0 only on a clean pass
simulator=$root/tools/replay_sim.sh
log_lines='^\[|^pattern [0-9]+ (chain|output)|^scan_out|^outputs|^observe|^REPLAY'
log_limit=80
verdict=REPLAY

run() {
  local name=$1
  local design=$2
  local source=$3
  local dir=$work/$name
  local start pattern_count chains shift_length
  start=$(date +%s)
  rm -f "$dir/sim.log" "$dir/stream.txt"
  convert "$source" "$dir" | sed 's/^/  /'
  [ "${PIPESTATUS[0]}" = 0 ] || { say "$name: pattern file rejected"; return 2; }
  read -r pattern_count chains shift_length < "$dir/counts.txt"
  observe_access "$design" "$dir/observe_flops.svh" | sed 's/^/  /'
  [ "${PIPESTATUS[0]}" = 0 ] || { say "$name: no references to the observe flops"; return 2; }

  # Allow ten minutes and half a second a pattern, about eight times what the base layout takes.
  # The preload unloads nothing, so the floor of compared bits leaves it out.
  time_limit=$(( 600 + pattern_count / 2 ))
  write_file_list "$dir" "$design" -- "$sources/sim/common/atu_harness.sv" "$sources/sim/atpg/tb_pattern_replay.sv" \
    > "$dir/files.f"
  simulate "$name" "$start" +patterns="$dir/stream.txt" +pattern_count="$pattern_count" +shift="$shift_length" \
    +min_bits=$(( (pattern_count - 1) * chains * shift_length / 2 ))
}

# Tie a pin to a stuck value in a copy of the netlist, and check that exactly one connection changed
plant_fault() {
  local instance=$1
  local pin=$2
  local stuck=$3
  local copy=$4
  local changed_lines
  awk -v instance="$instance" -v pin="$pin" -v stuck="$stuck" '
    /^[ \t]*[A-Za-z][A-Za-z0-9_]* [^ ]+ +\(/ {
      split($0, word, " ")
      name = word[2]
      sub(/^\\/, "", name)
      inside = name == instance
    }
    inside {
      start = index($0, "." pin "(")
      if (start > 0) {
        rest = substr($0, start + length(pin) + 2)
        if (substr(rest, 1, 1) == "\\") {
          gap = index(rest, " ")
          finish = gap > 0 ? gap - 1 + index(substr(rest, gap), ")") : 0
        } else {
          finish = index(rest, ")")
        }
        if (finish > 0) {
          $0 = substr($0, 1, start - 1) "." pin "(1\047b" stuck ")" substr(rest, finish + 1)
          changed++
        }
      }
    }
    inside && /\);[ \t]*$/ { inside = 0 }
    { print }
    END { print changed + 0 > "/dev/stderr" }' "$work/netlist.v" > "$copy" 2> "$copy.count"
  [ "$(cat "$copy.count")" = 1 ] || fail "pin $pin of $instance: $(cat "$copy.count") connections changed"
  changed_lines=$(diff "$work/netlist.v" "$copy" | grep -c '^>' || true)
  [ "$changed_lines" = 1 ] || fail "the copy with a fault at $instance $pin differs from the netlist in $changed_lines lines"
}

# Replay the patterns on a copy with each listed fault planted; every one must fail the replay
plant_listed() {
  local number=0
  local instance pin stuck site status wrong
  while IFS=$'\t' read -r -u 3 instance pin stuck site; do
    case $instance in ''|'#'*) continue ;; esac
    number=$(( number + 1 ))
    plant_fault "$instance" "$pin" "$stuck" "$work/netlist_planted_$number.v"
    say "planted fault $number: pin $pin of $instance stuck at $stuck, $site"
    status=0
    run "planted_$number" "$work/netlist_planted_$number.v" "$work/patterns.txt" || status=$?
    [ "$status" = 1 ] || fail "planted fault $number was not failed by the replay (status $status)"
    wrong=$(sed -n 's/^REPLAY FAIL: \([0-9]*\) of \([0-9]*\) compared bits wrong.*/\1 of \2/p' \
      "$work/planted_$number/sim.log")
    [ -n "$wrong" ] || fail "planted fault $number failed without a mismatch"
    say "planted fault $number caught: $wrong compared bits wrong"
  done 3< "$work/plant.tsv"
  [ "$number" -gt 0 ] || fail "no fault listed in $plant"
  say "PASS: each of the $number planted faults failed the replay"
}

if [ "$selftest" = 0 ]; then
  run replay "$work/netlist.v" "$work/patterns.txt" || fail "the replay did not pass"
  say "PASS: every compared bit of $patterns matches"
  [ -z "$plant" ] || plant_listed
  exit 0
fi

# Replay the patterns as given
run replay "$work/netlist.v" "$work/patterns.txt" || fail "self-test: the replay of the patterns as given did not pass"
say "self-test: the patterns as given pass"

# Flip the first expected 0 or 1 of the first scan_out line that has one
flipped=$work/patterns_one_bit_flipped.txt
awk '
  /^pattern / { pattern = $2 + 0 }
  !done && /^scan_out / && match($3, /[01]/) {
    value = substr($3, RSTART, 1)
    $3 = substr($3, 1, RSTART - 1) (value == "0" ? "1" : "0") substr($3, RSTART + 1)
    print pattern, $2, RSTART - 1, value > "/dev/stderr"
    done = 1
  }
  { print }' "$work/patterns.txt" 2> "$work/flipped_bit.txt" > "$flipped"
[ -s "$work/flipped_bit.txt" ] || fail "no expected 0 or 1 at scan_out to flip"
read -r flip_pattern flip_chain flip_cycle flip_value < "$work/flipped_bit.txt"
say "self-test 1: expected bit of pattern $flip_pattern chain $flip_chain cycle $flip_cycle turned from $flip_value," \
  "$flipped"
status=0
run selftest_one_bit_flipped "$work/netlist.v" "$flipped" || status=$?
[ "$status" = 1 ] || fail "the patterns with one bit flipped were not failed by the replay (status $status)"
log=$work/selftest_one_bit_flipped/sim.log
grep -q "^pattern $flip_pattern chain $flip_chain cycle $flip_cycle: expected $(( 1 - flip_value ))," "$log" ||
  fail "the patterns with one bit flipped failed without a mismatch at pattern $flip_pattern chain $flip_chain" \
    "cycle $flip_cycle"
grep -q '^REPLAY FAIL: 1 of ' "$log" || fail "the patterns with one bit flipped failed with other mismatches too"
say "self-test 1 caught: exactly one mismatch, at pattern $flip_pattern chain $flip_chain cycle $flip_cycle"

# Pick the first fault detected by the patterns on an input pin of a standard cell.
# The fault list's columns are found by the names in its header row.
awk -F'\t' -v cells="$work/cells.v" -v netlist="$work/netlist.v" '
  BEGIN {
    while ((getline line < cells) > 0) {
      if (line ~ /^module /) {
        split(line, word, /[ (]+/)
        cell = word[2]
        standard[cell] = 1
      } else if (line ~ /^[ \t]*input /) {
        sub(/^[ \t]*input[ \t]+/, "", line)
        sub(/;.*/, "", line)
        count = split(line, port, /[ \t,]+/)
        for (i = 1; i <= count; i++) input_pin[cell, port[i]] = 1
      }
    }
    while ((getline line < netlist) > 0) {
      if (line ~ /^[ \t]*[A-Za-z][A-Za-z0-9_]* [^ ]+ +\(/) {
        split(line, word, " ")
        name = word[2]
        sub(/^\\/, "", name)
        cell_of[name] = word[1]
      }
    }
    split("QN Q Y CON SN GCLK", excluded_list, " ")
    for (i in excluded_list) excluded[excluded_list[i]] = 1
  }
  /^#/ || NF == 0 { next }
  !header {
    for (i = 1; i <= NF; i++) column[$i] = i
    split("instance pin stuck class pattern", wanted, " ")
    for (i in wanted) {
      if (!(wanted[i] in column)) { print "fault list: no column " wanted[i] > "/dev/stderr"; exit 1 }
    }
    header = 1
    next
  }
  $(column["class"]) == "DT" {
    name = $(column["instance"])
    gsub(/\\/, "", name)
    pin = $(column["pin"])
    stuck = $(column["stuck"])
    if (pin in excluded) { skipped["an output pin"]++; next }
    if (!(name in cell_of)) { skipped["an instance not in the netlist"]++; next }
    if (!(cell_of[name] in standard)) { skipped["a macro"]++; next }
    if (!((cell_of[name], pin) in input_pin)) { skipped["no input pin of its cell"]++; next }
    if (stuck != "0" && stuck != "1") { skipped["a stuck value other than 0 or 1"]++; next }
    print name, cell_of[name], pin, stuck, $(column["pattern"])
    found = 1
    exit
  }
  END {
    for (reason in skipped) print "fault list: skipped " skipped[reason] " detected faults on " reason > "/dev/stderr"
  }' "$work/faults.tsv" > "$work/planted_fault.txt" || fail "fault list rejected"
[ -s "$work/planted_fault.txt" ] || fail "no detected fault on an input pin of a standard cell in $fault_list"
read -r fault_instance fault_cell fault_pin fault_stuck fault_pattern < "$work/planted_fault.txt"

faulty=$work/netlist_one_fault.v
plant_fault "$fault_instance" "$fault_pin" "$fault_stuck" "$faulty"
say "self-test 2: pin $fault_pin of $fault_instance ($fault_cell) stuck at $fault_stuck, detected by pattern" \
  "$fault_pattern in the fault list, $faulty"
status=0
run selftest_one_fault "$faulty" "$work/patterns.txt" || status=$?
[ "$status" = 1 ] || fail "the netlist with one fault was not failed by the replay (status $status)"
grep -Eq '^REPLAY FAIL: [1-9][0-9]* of ' "$work/selftest_one_fault/sim.log" ||
  fail "the netlist with one fault failed without a mismatch"
say "self-test 2 caught"

# Replay the copy whose preload loads one observe gate enable flop with 1. It must differ from the patterns in
# that bit alone, and fail the observe check in that flop's wrapper without a mismatch.
gate_open=$work/patterns_gate_open.txt
enabled=$(sed -n 's/^# Self-test copy: the preload sets \([^ ]*\) to 1$/\1/p' "$gate_open")
[ -n "$enabled" ] || fail "$preload_copy does not name the observe enable flop that its preload sets to 1"
changed=$({ diff <(grep -v '^#' "$work/patterns.txt") <(grep -v '^#' "$gate_open") || true; } |
  awk '/^< scan_in / { old = $4 } /^> scan_in / { new = $4 } /^[<>]/ { lines++ }
    END {
      for (i = 1; i <= length(old); i++) if (substr(old, i, 1) != substr(new, i, 1)) bits++
      print lines + 0, bits + 0
    }')
[ "$changed" = "2 1" ] ||
  fail "$preload_copy differs from the patterns in other than one scan_in bit (lines, bits: $changed)"
wrapper=${enabled%.observe_enable*}
say "self-test 3: the preload sets $enabled to 1, $gate_open"
status=0
run selftest_gate_open "$work/netlist.v" "$gate_open" || status=$?
[ "$status" = 1 ] || fail "the preload with an observe gate open was not failed by the replay (status $status)"
log=$work/selftest_gate_open/sim.log
grep -q "^observe flops: [0-9]* checked after the preload's load, 0 do not hold 1" "$log" ||
  fail "the preload with an observe gate open did not load every observe flop with 1"
grep -qF "REPLAY FAIL: observe flop $wrapper.observe[" "$log" ||
  fail "the preload with an observe gate open failed, but not at an observe flop of $wrapper"
! grep -q 'compared bits wrong' "$log" || fail "the preload with an observe gate open failed with mismatches too"
say "self-test 3 caught: $(grep -m1 '^REPLAY FAIL: observe flop' "$log" | sed 's/^REPLAY FAIL: //')"
say "PASS: self-test, a flipped expected bit, a planted fault and an open observe gate after the preload were caught"
[ -z "$plant" ] || plant_listed
