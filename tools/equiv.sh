#!/usr/bin/env bash
# Equivalence of a synthesized level against its RTL
set -euo pipefail

level=${1:?usage: equiv.sh LEVEL}
threads=${THREADS:-4}
synth=build/$level/synth
work=build/$level/eq

# Gather the inputs one folder below the job
# eqcheck refuses inputs in its working folder and paths through a symbolic link, and build/ may be one.
echo "equiv $level: gathering inputs"
rm -rf "$work"
mkdir -p "$work/in"
cp "$synth/$level.v" "$synth/$level.ref.v" "$synth/$level.ref.v.boxes" "$work/in/"
cp -r "$synth/hints" "$work/in/hints"
read -r -a libs <<< "$(sed -n 's/^liberty //p' "$synth/equiv.txt")"
read -r -a clocks <<< "$(sed -n 's/^clocks //p' "$synth/equiv.txt")"
liberty=""
for lib in "${libs[@]}"; do
  liberty+="${liberty:+, }'$(realpath "$lib")'"
done

# Let an x of the RTL take any value only where the reference has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$synth/$level.ref.found"; then
  golden_x=dont_care
fi

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/$level.ref.v', 'in/$level.ref.v.boxes']"
  echo "  - ['in/$level.v', 'in/$level.ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$liberty]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(IFS=,; echo "${clocks[*]}" | sed 's/,/, /g')]"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/hints']"
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  # With two clocks the pulse guards are off, and the crossings are left to the sign-off crossing check.
  if [ "${#clocks[@]}" -gt 1 ]; then
    echo "control_rule: off"
  fi
} > "$work/job.yaml"

# Run the check where the files really are
echo "equiv $level: running eqcheck with ${#clocks[@]} clock(s), golden_x $golden_x"
cd "$(realpath "$work")"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ $status -eq 0 ]; then
  echo "equiv $level: equivalent"
else
  echo "equiv $level: not proved (eqcheck exit $status)" >&2
fi
exit $status
