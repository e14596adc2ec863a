#!/usr/bin/env bash
# Scan shift run
#
# Usage: run.sh LEVEL NETLIST [SLICE_NETLIST] [OUT_DIR]. LEVEL is slice or top. At the top
# the slice netlist stands for every placed slice, and its report numbers chains 0 to 95.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
level=$1
netlist=$(realpath "$2")
slice_netlist=${3:+$(realpath "$3")}
out=${4:-$repo/build/scan_shift/$level}
simulate=${SIMULATE:-bash $repo/tools/simulate.sh}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Copy the cell models
bash "$repo/scripts/kit_cells.sh" "$out"

# Generate the testbench from the netlist and the chain reports
bench=(--dut "cce_$level" --netlist "$netlist" --out "$out/scan_shift_tb.sv")
bench+=(--report "$repo/build/cce_$level/reports/scan_chains.rpt")
if [ "$level" = top ]; then
  test -n "$slice_netlist" || { echo "scan_shift: FAIL, the top needs the slice netlist"; exit 1; }
  bench+=(--block cce_slice --block-report "$repo/build/cce_slice/reports/scan_chains.rpt")
fi
python3 "$here/make_bench.py" "${bench[@]}"

# List the files
{
  echo "$out/cells_L.v"
  echo "$out/cells_SL.v"
  echo "$repo/rtl/sim/fakeregfile_128x64.sv"
  [ -z "$slice_netlist" ] || echo "$slice_netlist"
  echo "$netlist"
  echo "$out/scan_shift_tb.sv"
} > "$out/files.f"
echo "scan_shift: $level netlist $netlist, log in $out/sim.log"

# Run without timing and require the bench's own verdict
start=$(date +%s)
status=0
(cd "$out" && $simulate --gate scan_shift_tb files.f) 2>&1 | tee "$out/sim.log" || status=$?
echo "scan_shift: $(grep -c '^scan_shift: chain .*, pass$' "$out/sim.log") chains pass, $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || ! grep -q '^scan_shift: PASS' "$out/sim.log"; then
  echo "scan_shift: FAIL (exit $status)"
  exit 1
fi
