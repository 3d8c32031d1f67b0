#!/usr/bin/env bash
# Simulator call for the unknown-output check

set -euo pipefail

file_list=$1
seed=$2
netlist=$3
log=$4
shift 4

# Run in four states from X, and run a netlist without its cells' specify blocks.
# The shell gives way to the simulator, so that a time-out stops the simulator itself.
options=(-f "$file_list" --top tb_xcheck --seed "$seed" --threads 1 --build-threads 2)
if [ "$netlist" = 1 ]; then
  options+=(-nospecify)
fi
exec poppy sim "${options[@]}" "$@" > "$log" 2>&1
