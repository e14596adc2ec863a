#!/usr/bin/env bash
# Cell models for netlist simulation
#
# The kit ships RVT models only. kit_cells.sh DIR writes copies under the LVT and SLVT
# names into DIR, and the second copy leaves out the primitives that the first defines.

set -euo pipefail

out=$1
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v)
mkdir -p "$out"

# Check the kit
for model in "${models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "kit_cells: no cell model $model" >&2
    exit 1
  fi
done

# Rename the cells
cat "${models[@]}" | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > "$out/cells_L.v"
cat "${models[@]}" | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' | sed '/^primitive/,/^endprimitive/d' > "$out/cells_SL.v"
echo "kit_cells: LVT and SLVT models from $cells in $out"
