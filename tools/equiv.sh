#!/usr/bin/env bash
# Equivalence of a level's netlist against its RTL
set -euo pipefail

level=${1:?usage: equiv.sh LEVEL [synth|final|eco]}
netlist=${2:-synth}
threads=${THREADS:-4}
synth=build/$level/synth
case $netlist in
  synth)
    work=build/$level/eq
    label=$level
    ;;
  final)
    work=build/$level/eq_final
    label="$level final"
    routed=build/$level/final.v
    ;;
  eco)
    work=build/${level}_eco/eq
    label="$level eco"
    routed=build/${level}_eco/final.v
    ;;
  *)
    echo "usage: equiv.sh LEVEL [synth|final|eco]" >&2
    exit 2
    ;;
esac

# Gather the inputs one folder below the job
# eqcheck refuses inputs in its working folder and paths through a symbolic link, and build/ may be one.
echo "equiv $label: gathering inputs"
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$synth/hints" "$work/in/hints"
read -r -a libs <<< "$(sed -n 's/^liberty //p' "$synth/equiv.txt")"
read -r -a clocks <<< "$(sed -n 's/^clocks //p' "$synth/equiv.txt")"
liberty=""
for lib in "${libs[@]}"; do
  liberty+="${liberty:+, }'$(realpath "$lib")'"
done

if [ "$netlist" = synth ]; then
  cp "$synth/$level.v" "$synth/$level.ref.v" "$synth/$level.ref.v.boxes" "$work/in/"
  found=$synth/$level.ref.found
else
  if [ ! -f "$routed" ]; then
    echo "equiv $label: no $routed" >&2
    exit 1
  fi

  # Write the reference again without scan_out
  # The routed chains drive scan_out from their last flops, which the RTL ties low, so the port is left out on both sides.
  echo "equiv $label: writing the reference without scan_out"
  cat > "$work/reference.tcl" <<'TCL'
set level [lindex $argv 0]
set out [lindex $argv 1]
source flow/$level/setup.tcl
set_thread_count $threads
read_liberty {*}[corner_libs $slow_corner] $sram_lib
set blackbox_options {}
foreach block $blocks {
  lappend blackbox_options -blackbox $block
}
read_rtl -top $design {*}$blackbox_options {*}$rtl_files
remove_ports scan_out
write_reference -findings $out.found $out
TCL
  gatesyn "$work/reference.tcl" "$level" "$work/in/$level.ref.v" > "$work/reference.log" 2>&1 || {
    cat "$work/reference.log" >&2
    echo "equiv $label: the reference could not be written" >&2
    exit 4
  }
  found=$work/in/$level.ref.v.found

  # Copy the routed netlist with scan_out made an internal wire
  echo "equiv $label: taking scan_out off a copy of $routed"
  python3 - "$level" "$routed" "$work/in/$level.v" <<'PY'
import re
import sys

level, source, target = sys.argv[1:]
text = open(source).read()

# Drop the port from the module header
header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(level), text, re.M | re.S)
if not header:
    sys.exit(f"equiv {level} final: no module {level} in {source}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"equiv {level} final: module {level} in {source} has no port scan_out")
ports.remove("scan_out")
text = text[:header.start()] + f"module {level} (" + ",\n    ".join(ports) + ");" + text[header.end():]

# Declare it as a wire instead
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
if count != 1:
    sys.exit(f"equiv {level} final: expected one declaration of output scan_out in {source}, found {count}")

open(target, "w").write(text)
print(f"equiv {level} final: {len(ports)} ports kept, scan_out is now a wire")
PY
fi

# Let an x of the RTL take any value only where the reference has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$found"; then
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
echo "equiv $label: running eqcheck with ${#clocks[@]} clock(s), golden_x $golden_x"
cd "$(realpath "$work")"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ $status -eq 0 ]; then
  echo "equiv $label: equivalent"
else
  echo "equiv $label: not proved (eqcheck exit $status)" >&2
fi
exit $status
