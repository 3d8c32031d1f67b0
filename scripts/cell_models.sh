#!/usr/bin/env bash
# Cell models for gate-level simulation

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT.v" >&2
  exit 2
fi
output=$1
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
cell_dir=$platform/verilog/stdcell

if ! ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1; then
  echo "cell_models: no cell models in $cell_dir" >&2
  exit 1
fi

# Keep each primitive once
awk '/^primitive/,/^endprimitive/' "$cell_dir"/asap7sc7p5t_*_RVT_*.v |
  awk '/^primitive/ { name = $2; sub(/[ (].*/, "", name); keep = !(name in seen); seen[name] = 1 } keep' > "$output.tmp"

# Copy the RVT modules for the LVT and SLVT names too, because the kit models RVT only;
# the kit's empty modules stand for the tap, filler and decap cells
for suffix in R L SL; do
  awk '/^`timescale/ { print } /^module/,/^endmodule/' "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v |
    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$suffix/g" >> "$output.tmp"
done
mv "$output.tmp" "$output"
