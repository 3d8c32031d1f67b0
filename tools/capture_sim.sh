#!/usr/bin/env bash
# Simulator call for the scan capture check

set -euo pipefail

file_list=$1
seed=$2
log=$3
shift 3

# Run both netlists from X without their cells' specify blocks.
# The shell gives way to the simulator, so that a time-out stops the simulator itself.
exec poppy sim -f "$file_list" --top tb_scan_capture --seed "$seed" --threads 1 --build-threads 2 -nospecify \
  +seed="$seed" "$@" > "$log" 2>&1
