#!/usr/bin/env bash
# Simulator call for the MBIST proof

set -euo pipefail

file_list=$1
seed=$2
log=$3
shift 3

# Run from X without timing checks; Poppy exits 1 on $error
poppy sim -f "$file_list" --top tb_mbist_proof --seed "$seed" --threads 1 --build-threads 2 -nospecify "$@" > "$log" 2>&1
