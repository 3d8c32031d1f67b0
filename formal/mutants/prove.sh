#!/bin/sh
# Mutant equivalence proof

set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

usage() {
    echo "usage: $0 --unit response|response-alone|retry|bypass --patch FILE --expect equal|different --work DIR [--timeout S]"
    echo "       $0 --unit retry-invariants [--patch FILE] --expect hold|fail --work DIR [--timeout S]"
    exit 2
}

unit=""
patch_file=""
expect=""
work=""
limit=300
while [ $# -gt 0 ]; do
    case "$1" in
        --unit) unit=$2; shift 2 ;;
        --patch) patch_file=$2; shift 2 ;;
        --expect) expect=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --timeout) limit=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$unit" ] && [ -n "$work" ] || usage

# Pick the modules of the unit, its wrapper, its clock and reset harness and the engine
here=formal/mutants
kind=miter
gold_parameters=""
gate_parameters=""
options="aigsmt z3"
engine="abc &get; &scorr; &put; pdr"
case "$unit" in
    response)
        top=response_unit
        modules="atu_slot_ctrl atu_response atu_clock_gate"
        wrapper=$here/response_unit.sv
        harness=$here/harness.sv
        ;;
    response-alone)
        top=atu_response
        modules="atu_response atu_clock_gate"
        wrapper=""
        harness=$here/harness.sv
        ;;
    retry)
        top=retry_unit
        modules="atu_slot_ctrl atu_request_stage atu_queue atu_clock_gate"
        wrapper=$here/retry_unit.sv
        harness=$here/harness.sv
        gold_parameters="-G ASSUME_INVARIANTS=1"
        # Unfold the assumptions into constraints again, so that signal correspondence can use
        # them. The copies agree only in states where the invariants hold.
        engine="abc unfold -s; scorr -c; fold; pdr"
        ;;
    retry-invariants)
        kind=single
        top=retry_unit
        modules="atu_slot_ctrl atu_request_stage atu_queue atu_clock_gate"
        wrapper=$here/retry_unit.sv
        harness=$here/harness.sv
        gate_parameters="-G ASSERT_INVARIANTS=1"
        # Check 16 cycles from reset, deep enough for the self-test, then induct from any state
        # in which every invariant holds
        options="depth 16"
        engine="smtbmc z3"
        ;;
    bypass)
        top=atu_reset_bypass
        modules="atu_reset_bypass"
        wrapper=""
        harness=""
        ;;
    *)
        usage
        ;;
esac
case "$kind,$expect" in
    miter,equal|miter,different|single,hold|single,fail) ;;
    *) usage ;;
esac
[ -n "$patch_file" ] || [ "$kind" = single ] || usage

if [ -n "$patch_file" ]; then
    name="$(basename "$patch_file" .patch) ($unit)"
else
    name="original ($unit)"
fi
echo "proof $name: unit $top, expected $expect"

# Apply the patch to a copy of the RTL
rm -rf "$work"
mkdir -p "$work"
gate_dir=$root
if [ -n "$patch_file" ]; then
    mkdir -p "$work/gate"
    cp -r rtl "$work/gate/"
    if ! patch -s -p1 -d "$work/gate" < "$patch_file"; then
        echo "proof $name: FAIL, the patch does not apply"
        exit 1
    fi
    if diff -rq rtl "$work/gate/rtl" > /dev/null; then
        echo "proof $name: FAIL, the patch changes nothing"
        exit 1
    fi
    gate_dir=$(cd "$work/gate" && pwd)
fi

# Read one copy, map its clock gates to enables and rename its top
read_copy() {
    list="$2/rtl/atu_pkg.sv"
    for module in $modules; do
        list="$list $2/rtl/$module.sv"
    done
    cat <<EOF
read_slang --top $top $3 $list $root/$here/icg_model.sv ${wrapper:+$root/$wrapper}
hierarchy -top $top
setattr -mod -unset keep_hierarchy
proc
flatten
opt_expr
opt_dff
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
opt_expr -mux_undef
setundef -zero
rename $top $1
design -stash $1
EOF
}

# Build the miter of both copies, or the single copy, under the harness
if [ "$kind" = single ]; then
    build="$(read_copy unit "$gate_dir" "$gate_parameters")
design -copy-from unit -as unit unit
read_verilog -formal $root/$harness
hierarchy -top harness_unit"
else
    build="$(read_copy gold "$root" "$gold_parameters")
$(read_copy gate "$gate_dir" "$gate_parameters")
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter"
    if [ -n "$harness" ]; then
        build="$build
read_verilog -formal $root/$harness
hierarchy -top harness"
    else
        build="$build
hierarchy -top miter"
    fi
fi
cat > "$work/proof.sby" <<EOF
[options]
mode prove
$options

[engines]
$engine

[script]
$build
proc
flatten
setundef -undriven -anyseq
setundef -zero -init
opt_clean
EOF

# Run the proof with a time limit
echo "proof $name: running, limit $limit s"
start=$(date +%s)
timeout "$limit" sby -f -d "$work/sby" "$work/proof.sby" > "$work/sby.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
status=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$work/sby.log" | tail -n 1)
if [ $code -eq 124 ]; then
    status=TIMEOUT
fi
[ -n "$status" ] || status=ERROR
grep -E "summary: (engine|Elapsed)|summary: +failed|Assert failed|reached|successful proof" "$work/sby.log" | sed 's/^/  /' | tail -n 5

# Judge the outcome: only a decided proof counts
case "$status,$expect" in
    PASS,equal)
        echo "proof $name: PASS, equal at every output from reset ($seconds s)"
        ;;
    PASS,hold)
        echo "proof $name: PASS, every invariant holds from reset ($seconds s)"
        ;;
    FAIL,different)
        echo "proof $name: PASS, a difference was found as expected ($seconds s), trace in $work/sby/engine_0"
        ;;
    FAIL,fail)
        echo "proof $name: PASS, an invariant fails as expected ($seconds s), trace in $work/sby/engine_0"
        ;;
    PASS,different)
        echo "proof $name: FAIL, proven equal but a difference was expected ($seconds s)"
        exit 1
        ;;
    PASS,fail)
        echo "proof $name: FAIL, the invariants hold but a failure was expected ($seconds s)"
        exit 1
        ;;
    FAIL,equal|FAIL,hold)
        echo "proof $name: FAIL, counterexample in $work/sby/engine_0 ($seconds s)"
        exit 1
        ;;
    *)
        echo "proof $name: FAIL, undecided ($status after $seconds s), see $work/sby.log"
        exit 1
        ;;
esac
