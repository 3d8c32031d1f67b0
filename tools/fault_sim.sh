#!/usr/bin/env bash
# Simulator call for the stuck-at fault simulation

set -euo pipefail

file_list=$1
log=$2
shift 2

# The shell gives way to the simulator, so that a time-out stops the simulator itself
exec poppy sim -f "$file_list" --top tb_fault_sim --seed 1 --threads 1 --build-threads 4 "$@" > "$log" 2>&1
