#!/usr/bin/env bash
# Simulator call for the test-mode state dump

set -euo pipefail

file_list=$1
seed=$2
log=$3
shift 3

# Run the netlist from X without its cells' specify blocks.
# The shell gives way to the simulator, so that a time-out stops the simulator itself.
exec poppy sim -f "$file_list" --top tb_test_mode_state --seed "$seed" --threads 1 --build-threads 2 -nospecify \
  +seed="$seed" "$@" > "$log" 2>&1
