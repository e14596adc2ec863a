#!/usr/bin/env bash
# Four-state reset run
#
# Usage: run.sh [--netlist SLICE.v TOP.v] [RTL_ROOT] [OUT_DIR]. RTL_ROOT holds the
# design's files (the repository unless given), so that a changed copy of the RTL can
# be run the same way. With --netlist the two synthesized netlists replace the RTL.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
netlists=()
if [ "${1:-}" = --netlist ]; then
  netlists=("$(realpath "$2")" "$(realpath "$3")")
  shift 3
fi
root=$(cd "${1:-$repo}" && pwd)
out=${2:-$repo/build/reset_x}
simulate=${SIMULATE:-bash $repo/tools/simulate.sh}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# List the design, the macro model and the bench
if [ ${#netlists[@]} -eq 0 ]; then
  echo "reset_x: RTL from $root/design.json"
  python3 - "$root" > "$out/files.f" <<'PYTHON'
import json
import sys
root = sys.argv[1]
with open(f"{root}/design.json") as handle:
    design = json.load(handle)
for name in design["files"] + ["rtl/sim/fakeregfile_128x64.sv"]:
    print(f"{root}/{name}")
PYTHON
  echo "$here/ICGx2_ASAP7_75t_L.sv" >> "$out/files.f"
  gate=()
else
  echo "reset_x: netlists ${netlists[*]}"
  bash "$repo/scripts/kit_cells.sh" "$out"
  printf '%s\n' "$out/cells_L.v" "$out/cells_SL.v" "$root/rtl/sim/fakeregfile_128x64.sv" "$root/rtl/cce_pkg.sv" \
    "${netlists[@]}" > "$out/files.f"
  gate=(--gate)
fi
echo "$here/reset_x_tb.sv" >> "$out/files.f"
echo "reset_x: $(wc -l < "$out/files.f") files, log in $out/sim.log"

# Run and require the bench's own verdict
start=$(date +%s)
status=0
(cd "$out" && $simulate "${gate[@]}" reset_x_tb files.f) 2>&1 | tee "$out/sim.log" || status=$?
echo "reset_x: $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || ! grep -q '^reset_x: PASS' "$out/sim.log"; then
  echo "reset_x: FAIL (exit $status)"
  exit 1
fi
