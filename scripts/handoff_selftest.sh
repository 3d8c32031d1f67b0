#!/usr/bin/env bash
# Self-test of the hand-off checks

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=$1
work=$2
flat_from=$3
technology=$4
sources=${5:-$root}
python_exe=${PYTHON_EXE:-python3}

say() {
  echo "handoff self-test: $*"
}

fail() {
  echo "handoff self-test: FAIL: $*"
  exit 1
}

# Run a check that must fail and name the damage
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local status=0
  "$@" > "$work/$name.log" 2>&1 || status=$?
  [ "$status" != 0 ] || fail "$name passed, see $work/$name.log"
  grep -qE "$pattern" "$work/$name.log" || fail "$name failed without naming the damage, see $work/$name.log"
  grep -E "$pattern" "$work/$name.log" | head -2
  say "$name failed, as it must"
}

for file in atu.lef atu.gds atu.v atu_ss.lib atu_ff.lib atu_scan_chains.tsv atu_tap_instructions.tsv; do
  [ -f "$views/$file" ] || fail "$views/$file not found"
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Move the west pin req_addr[0] to the south edge
awk '/^  PIN req_addr\[0\]$/ { pin = 1 } pin && /^ +RECT / { print "        RECT  20.004 0 20.028 0.084 ;"; pin = 0; next } { print }' \
  "$views/atu.lef" > "$work/moved_edge.lef"
cmp -s "$views/atu.lef" "$work/moved_edge.lef" && fail "req_addr[0] not found in $views/atu.lef"
expect_failure pins-edge "req_addr\[0\]: on edge south, the specification puts it on the west edge" \
  "$python_exe" "$root/scripts/handoff_pins.py" "$work/moved_edge.lef" "$views/atu.gds" "$technology"

# Move the east pin rsp_old[3] from M4 to M5 in place
awk '/^  PIN rsp_old\[3\]$/ { pin = 1 } pin && /LAYER M4/ { sub("M4", "M5"); pin = 0 } { print }' \
  "$views/atu.lef" > "$work/moved_layer.lef"
cmp -s "$views/atu.lef" "$work/moved_layer.lef" && fail "rsp_old[3] on M4 not found in $views/atu.lef"
expect_failure pins-layer "rsp_old\[3\]: no M5 pin shape" \
  "$python_exe" "$root/scripts/handoff_pins.py" "$work/moved_layer.lef" "$views/atu.gds" "$technology"

# Give the timing check copies of the views with one slow model damaged
damage_model() {
  local name=$1
  mkdir -p "$work/$name"
  for file in "$views"/*; do
    ln -sf "$file" "$work/$name/"
  done
  rm -f "$work/$name/atu_ss.lib"
  python3 - "$views/atu_ss.lib" "$work/$name/atu_ss.lib" "$name" <<'EOF'
import re
import sys

source, target, damage = sys.argv[1:4]
text = open(source).read()
if damage == "arc-removed":
    # Drop the setup arc of req_addr[3]
    pin = re.search(r'pin\("req_addr\[3\]"\) \{.*?\n    \}\n', text, re.S)
    arc = re.search(r'\n      timing\(\) \{\n        related_pin : "clk";\n        timing_type : setup_rising;.*?\n      \}\n(?=      timing|    \})',
                    pin.group(0), re.S)
    damaged = pin.group(0).replace(arc.group(0), "\n", 1)
else:
    # Take 10% off every clock-to-output delay of rsp_old[3]
    pin = re.search(r'pin\("rsp_old\[3\]"\) \{.*?\n    \}\n', text, re.S)
    def scale(match):
        values = re.sub(r"[\d.]+", lambda number: f"{float(number.group(0)) * 0.9:.2f}", match.group(2))
        return match.group(1) + values
    damaged = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\n values\()([^;]*)', scale, pin.group(0))
if damaged == pin.group(0):
    sys.exit(f"cannot apply {damage} to {source}")
open(target, "w").write(text.replace(pin.group(0), damaged, 1))
print(f"{damage}: {target} written")
EOF
}

damage_model arc-removed || fail "cannot remove an arc from $views/atu_ss.lib"
expect_failure timing-arc "SS arcs: req_addr\[3\] lacks" \
  env HANDOFF_FLAT_FROM="$flat_from" "$root/scripts/handoff_timing.sh" "$work/arc-removed" "$work/arc-removed/timing"

damage_model delay-scaled || fail "cannot scale a delay of $views/atu_ss.lib"
expect_failure timing-delay "SS setup: rsp_old\[3\] flat .* outside" \
  env HANDOFF_FLAT_FROM="$flat_from" "$root/scripts/handoff_timing.sh" "$work/delay-scaled" "$work/delay-scaled/timing"

# Swap two flops of chain 3
awk -F'\t' -v OFS='\t' '
  NR == FNR { if ($1 == 3 && ($2 == 100 || $2 == 101)) name[$2] = $4; next }
  $1 == 3 && $2 == 100 { $4 = name[101] }
  $1 == 3 && $2 == 101 { $4 = name[100] }
  { print }' "$views/atu_scan_chains.tsv" "$views/atu_scan_chains.tsv" > "$work/swapped_chains.tsv"
cmp -s "$views/atu_scan_chains.tsv" "$work/swapped_chains.tsv" && fail "positions 100 and 101 of chain 3 not found"
expect_failure chains-swapped "chain 3 position 100: chain file" \
  python3 "$root/scripts/handoff_chains.py" "$views/atu.v" "$work/swapped_chains.tsv"

# Hold a damaged TAP list to the RTL, specification and benches
tap_check() {
  python3 "$root/scripts/handoff_tap.py" "$1" "$sources/rtl/atu_tap.sv" "$sources/doc/interface.rst" \
    "$sources"/tb/*.sv "$sources"/sim/*/*.sv
}

# Give MBIST_START the free code 110
awk -F'\t' -v OFS='\t' '$2 == "MBIST_START" { $2 = "BYPASS"; print; next } $1 == "110" { $2 = "MBIST_START"; print; next } { print }' \
  "$views/atu_tap_instructions.tsv" > "$work/wrong_code.tsv"
cmp -s "$views/atu_tap_instructions.tsv" "$work/wrong_code.tsv" && fail "MBIST_START not found in the TAP list"
expect_failure tap-code "RTL: code 110 decodes to BYPASS" tap_check "$work/wrong_code.tsv"

# Flip the low bit of the IDCODE version, with its field row
# A flip, unlike a step, never turns version 1 into the revision's 2.
idcode=$(awk -F'\t' '$1 == "idcode" { print $3 }' "$views/atu_tap_instructions.tsv")
[ -n "$idcode" ] || fail "no IDCODE in the TAP list"
flipped=$(printf '0x%08X' $(( idcode ^ 0x10000000 )))
awk -F'\t' -v OFS='\t' -v idcode="$flipped" -v version="$(printf '0x%X' $(( flipped >> 28 )))" '
  $1 == "idcode" { $3 = idcode } $1 == "version" { $3 = version } { print }' \
  "$views/atu_tap_instructions.tsv" > "$work/wrong_idcode.tsv"
expect_failure tap-idcode "RTL: IDCODE 0x[0-9A-F]{8}, list has $flipped" tap_check "$work/wrong_idcode.tsv"

# Drop the IDCODE table
awk -F'\t' '$1 == "field" { exit } { print }' "$views/atu_tap_instructions.tsv" > "$work/no_idcode.tsv"
expect_failure tap-no-idcode "no IDCODE idcode" tap_check "$work/no_idcode.tsv"

say "every damaged view failed its check"
