# Shared steps of the scan shift and capture checks

macro_models="fakeram_256x64 fakeram7_64x28 fakeregfile_32x46"

say() {
  echo "$check: $*"
}

fail() {
  echo "$check: FAIL: $*" >&2
  exit 1
}

# Stop unless every macro model is there
require_macro_models() {
  local model
  for model in $macro_models atu_macro_array; do
    [ -f "$sources/sim/macros/$model.sv" ] || fail "macro model $model not found"
  done
}

# Copy an input into the work folder and show its date
copy_input() {
  local label=$1
  local source=$2
  cp "$source" "$3"
  say "$label $source ($(date -r "$source" '+%F %T'))"
}

# Write a file list: the netlists given before --, the cell and macro models, then the sources after --
write_file_list() {
  local dir=$1
  local model
  shift
  echo "+incdir+$dir"
  echo "+incdir+$sources/sim/scan"
  while [ "$1" != -- ]; do
    echo "$1"
    shift
  done
  shift
  echo "-v $work/cells.v"
  for model in $macro_models atu_macro_array; do
    echo "$sources/sim/macros/$model.sv"
  done
  printf '%s\n' "$@"
}

# Simulate the file list of a run, show the lines of its log that matter, and return 0 only on a clean pass.
# A run counts as passed only with exit 0, its PASS line and no FAIL line.
simulate() {
  local name=$1
  local start=$2
  shift 2
  local dir=$work/$name
  local log=$dir/sim.log
  local status=0
  say "run $name, seed $seed"
  timeout "$time_limit" "$simulator" "$dir/files.f" "$seed" "$log" "$@" || status=$?
  grep -E "$log_lines" "$log" | sed 's/^/  /' | head -"$log_limit"
  say "$name ended with exit $status after $(( $(date +%s) - start )) s, log $log"
  if [ "$status" = 124 ]; then
    say "$name timed out after $time_limit s"
    return 1
  fi
  [ "$status" = 0 ] && grep -q "^$verdict PASS" "$log" && ! grep -q "^$verdict FAIL" "$log"
}
