#!/bin/sh
# Test-mode-off equivalence with a release

set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

usage() {
    echo "usage: $0 --release COMMIT --work DIR --expect equal|different [--patch FILE] [--point NAME]"
    echo "       [--release-patch FILE]... [--macro LIBERTY]... [--keep-idcode] [--timeout S]"
    exit 2
}

release=""
work=""
expect=""
patch_file=""
release_patches=""
point=""
macros=""
keep_idcode=0
limit=1800
while [ $# -gt 0 ]; do
    case "$1" in
        --release) release=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --expect) expect=$2; shift 2 ;;
        --patch) patch_file=$2; shift 2 ;;
        --release-patch) release_patches="$release_patches $2"; shift 2 ;;
        --point) point=$2; shift 2 ;;
        --macro) macros="$macros $2"; shift 2 ;;
        --keep-idcode) keep_idcode=1; shift ;;
        --timeout) limit=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$release" ] && [ -n "$work" ] && [ -n "$macros" ] || usage
case "$expect" in
    equal|different) ;;
    *) usage ;;
esac

here=formal/test_mode
if [ -n "$patch_file" ]; then
    name=$(basename "$patch_file" .patch)
else
    name=original
fi
echo "test-mode equivalence $name: RTL of $release against the working RTL, test_mode and scan_en low, expected $expect"

fail() {
    echo "test-mode equivalence $name: FAIL, $1"
    exit 1
}

# Take the release's RTL from git and the working RTL from the tree
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"
git archive --format=tar -o "$work/release.tar" "$release" rtl || fail "no RTL at $release"
tar -xf "$work/release.tar" -C "$work/gold" || fail "the release's RTL does not unpack"
cp -r rtl "$work/gate/"

# Give the release the working IDCODE, whose version is meant to differ
key='localparam logic [31:0] IDCODE ='
release_idcode=$(grep -m 1 -F "$key" "$work/gold/rtl/atu_tap.sv" | sed 's/^ *//')
working_idcode=$(grep -m 1 -F "$key" rtl/atu_tap.sv | sed 's/^ *//')
[ -n "$release_idcode" ] && [ -n "$working_idcode" ] || fail "no IDCODE in atu_tap.sv"
release_value=$(echo "$release_idcode" | sed 's/.*= *//; s/;.*//')
working_value=$(echo "$working_idcode" | sed 's/.*= *//; s/;.*//')
if [ "$release_idcode" = "$working_idcode" ]; then
    echo "  IDCODE the same in both: $working_value"
elif [ $keep_idcode -eq 1 ]; then
    echo "  IDCODE kept apart: $release_value in the release, $working_value in the working RTL"
else
    echo "  IDCODE of the release replaced by the working one: $release_value becomes $working_value"
    awk -v line="  $working_idcode" -v key="$key" 'index($0, key) {print line; next} {print}' \
        "$work/gold/rtl/atu_tap.sv" > "$work/atu_tap.sv" && mv "$work/atu_tap.sv" "$work/gold/rtl/atu_tap.sv"
    grep -qF "$working_idcode" "$work/gold/rtl/atu_tap.sv" || fail "the IDCODE of the release was not replaced"
fi

# Carry the changes made since the release, other than the test points, over to it
for file in $release_patches; do
    echo "  release RTL patched with $file"
    patch -s -p1 -d "$work/gold" < "$file" || fail "$file does not apply to the release"
done

# Cut test mode on both sides, then apply the patch under test
for side in gold gate; do
    patch -s -p1 -d "$work/$side" < $here/tie_test_mode.patch || fail "the test mode cut does not apply to $side"
done
if [ -n "$patch_file" ]; then
    cp -r "$work/gate/rtl" "$work/unpatched"
    patch -s -p1 -d "$work/gate" < "$patch_file" || fail "the patch does not apply"
    if diff -rq "$work/unpatched" "$work/gate/rtl" > /dev/null; then
        fail "the patch changes nothing"
    fi
    rm -rf "$work/unpatched"
fi
work=$(cd "$work" && pwd)

# Read one side, turn clock gates into enables and every clock into data
read_side() {
    list="$work/$1/rtl/atu_pkg.sv"
    for file in $(ls "$work/$1"/rtl/*.sv | sort); do
        [ "$(basename "$file")" = atu_pkg.sv ] || list="$list $file"
    done
    cat <<EOF
read_liberty -lib $macros
read_slang --top atu $list $root/formal/mutants/icg_model.sv
hierarchy -check -top atu
setattr -mod -unset keep_hierarchy
proc
flatten
tee -q -o $work/$1.registers select -list t:\$*dff* t:\$*dlatch* %u %x1:+[Q] w:* %i
opt_expr
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$*dlatch*
cd atu
delete -port w:scan_en
connect -set scan_en 1'b0
cd ..
opt_expr
opt_dff
opt_clean
clk2fflogic
opt_expr -mux_undef
setundef -zero
opt_clean
check -assert
rename atu $1
design -stash $1
EOF
}

# Pair the sides by name and prove every pair
# The macros of both sides are merged into one instance each, so their outputs are shared and
# their inputs are compare points. Merging structurally equal logic first leaves the SAT
# proofs only the cones that differ.
{
    read_side gold
    read_side gate
    cat <<EOF
read_liberty -lib $macros
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
tee -q -o $work/points.txt equiv_status
equiv_struct
equiv_simple -seq 2
tee -q -o $work/status.txt equiv_status
equiv_status -assert
EOF
} > "$work/proof.ys"

# Run the proof with a time limit
echo "test-mode equivalence $name: running, limit $limit s, work in $work"
start=$(date +%s)
timeout "$limit" yosys -q -l "$work/proof.log" "$work/proof.ys" > /dev/null 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# Report the pairing
if [ -f "$work/gold.registers" ] && [ -f "$work/gate.registers" ]; then
    sed 's|^atu/||' "$work/gold.registers" | sort > "$work/gold.names"
    sed 's|^atu/||' "$work/gate.registers" | sort > "$work/gate.names"
    comm -13 "$work/gold.names" "$work/gate.names" > "$work/gate_only.names"
    comm -23 "$work/gold.names" "$work/gate.names" > "$work/gold_only.names"
    echo "  registers and latches by name: $(comm -12 "$work/gold.names" "$work/gate.names" | wc -l) in both," \
        "$(wc -l < "$work/gate_only.names") only in the working RTL, $(wc -l < "$work/gold_only.names") only in the release"
    head -n 40 "$work/gate_only.names" | sed 's/^/    only in the working RTL: /'
    head -n 40 "$work/gold_only.names" | sed 's/^/    only in the release: /'
fi
echo "  macros paired by instance: $(grep -c '^Presumably equivalent cells' "$work/proof.log")"

# Judge the outcome: only a decided proof counts
if [ $code -eq 124 ]; then
    fail "undecided, no answer in $limit s, see $work/proof.log"
fi
if [ ! -f "$work/status.txt" ]; then
    grep -m 3 'ERROR' "$work/proof.log" | sed 's/^/  /'
    fail "the proof did not run (exit $code), see $work/proof.log"
fi
points=$(sed -n 's/^Found \([0-9]*\) \$equiv cells.*/\1/p' "$work/points.txt")
proven=$(sed -n 's/.*Of those cells \([0-9]*\) are proven.*/\1/p' "$work/status.txt")
unproven=$(sed -n 's/.*and \([0-9]*\) are unproven.*/\1/p' "$work/status.txt")
echo "  compare points: $points bits, $(( ${proven:-0} + ${unproven:-0} )) left after structural merging, $proven proven and $unproven unproven"
grep 'Unproven \$equiv' "$work/status.txt" | awk '{print $4}' | sed 's/_gold$//' | sort | uniq -c \
    | sort -rn > "$work/unproven.txt"
if [ -s "$work/unproven.txt" ]; then
    echo "  unproven points by net (bits, net), first 12 of $(wc -l < "$work/unproven.txt"):"
    head -n 12 "$work/unproven.txt" | sed 's/^ */    /'
fi

case "$expect" in
    equal)
        if [ $code -eq 0 ] && [ "$unproven" = 0 ] && [ "${points:-0}" -gt 0 ]; then
            echo "test-mode equivalence $name: PASS, all $points compare points proven ($seconds s)"
        else
            fail "$unproven of the compare points unproven (exit $code, $seconds s), list in $work/unproven.txt"
        fi
        ;;
    different)
        if [ "${unproven:-0}" -gt 0 ] && { [ -z "$point" ] || grep -qF "$point" "$work/unproven.txt"; }; then
            echo "test-mode equivalence $name: PASS, the proof fails as expected with $unproven unproven points${point:+ at $point} ($seconds s)"
        elif [ "${unproven:-0}" -gt 0 ]; then
            fail "the proof fails, but not at $point ($seconds s), list in $work/unproven.txt"
        else
            fail "proven equal, but a difference was expected ($seconds s)"
        fi
        ;;
esac
