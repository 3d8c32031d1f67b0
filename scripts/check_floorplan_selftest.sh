#!/usr/bin/env bash
# Floorplan check on deliberately bad inputs
#
# scripts/check_floorplan_selftest.sh PLACED_DEF WORK_DIR SETTINGS_FILES...
# Passes only if the check fails on each bad input with the expected finding.

set -euo pipefail

def=$1
work=$2
shift 2
settings=("$@")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
check=scripts/check_floorplan.tcl

mkdir -p "$work"
failed=0

# Run the check on one bad input and expect it to fail with the given finding
expect_failure() {
    local name=$1 finding=$2 def_file=$3
    shift 3
    local log=$work/$name.log
    echo "self-test $name: expecting FAIL $finding"
    if FLOORPLAN_DEF=$def_file FLOORPLAN_SETTINGS="$*" openroad -no_init -exit $check > "$log" 2>&1; then
        echo "self-test $name: the check passed a bad input"
        failed=$((failed + 1))
    elif grep -q "^FAIL $finding" "$log"; then
        grep "^FAIL $finding" "$log" | head -3
        echo "self-test $name: failed as expected"
    else
        tail -5 "$log"
        echo "self-test $name: the check failed without the expected finding"
        failed=$((failed + 1))
    fi
}

# Move the req_valid pin from the west edge to the east edge of the die
awk '
  /^DIEAREA/ { die_x = $7 }
  /^ *- req_valid \+ NET/ { moving = 1 }
  moving && /\+ PLACED/ { sub(/\( [0-9-]+ /, "( " die_x - 42 " "); moving = 0; moved = 1 }
  { print }
  END { if (!moved) exit 1 }
' "$def" > "$work/moved_pin.def" || { echo "self-test: no req_valid pin to move in $def"; exit 1; }
echo "self-test: writing a layout with req_valid moved to the east edge"
expect_failure moved_pin pin-sides "$work/moved_pin.def" "${settings[@]}"

# Hold the layout to the other outline
outline=${FLOORPLAN_OUTLINE:-base}
other=$([ "$outline" = base ] && echo square || echo base)
echo "self-test: checking the $outline layout as a $other one"
FLOORPLAN_OUTLINE=$other expect_failure other_outline outline "$def" "${settings[@]}"

# Undo the mirror of one bank, which turns its pins to the west
cat > "$work/rotate.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_\${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x28 fakeregfile_32x46} {
  read_lef $platform/lef/\$master.lef
}
read_def $def
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] getName] eq "fakeram_256x64" && [\$inst getOrient] eq "MY"} {
    puts "rotating [\$inst getName] from [\$inst getOrient] to R0"
    set status [\$inst getPlacementStatus]
    \$inst setPlacementStatus PLACED
    \$inst setOrient R0
    \$inst setPlacementStatus \$status
    break
  }
}
write_def $work/rotated.def
EOF
echo "self-test: writing a layout with one bank rotated"
openroad -no_init -exit "$work/rotate.tcl" > "$work/rotate.log" 2>&1 || { tail -5 "$work/rotate.log"; exit 1; }
grep '^rotating' "$work/rotate.log"
expect_failure rotated_bank macro-orientation "$work/rotated.def" "${settings[@]}"

# Raise the top signal layer of the settings to M9
bad_settings=()
for file in "${settings[@]}"; do
    copy=$work/settings_$(basename "$file")
    sed -E '/set_routing_layers|MAX_ROUTING_LAYER/s/M7/M9/g' "$file" > "$copy"
    bad_settings+=("$copy")
done
if ! grep -q 'M9' "${bad_settings[@]}"; then
    echo "self-test: no routing layer setting to change in ${settings[*]}"
    exit 1
fi
expect_failure top_layer_m9 routing-settings "$def" "${bad_settings[@]}"

if [ "$failed" -ne 0 ]; then
    echo "floorplan check self-test: $failed bad inputs not caught"
    exit 1
fi
echo "floorplan check self-test: every bad input caught"
