#!/usr/bin/env bash
# Simulator call for the MBIST proof
#
# tools/mbist_sim.sh FILE_LIST SEED LOG [+PLUSARG...]
# Runs the proof testbench in Poppy from X, without timing checks, on one
# thread. Poppy exits 1 on $error, which this script passes on.

set -euo pipefail

file_list=$1
seed=$2
log=$3
shift 3

poppy sim -f "$file_list" --top tb_mbist_proof --seed "$seed" --threads 1 --build-threads 2 -nospecify "$@" > "$log" 2>&1
