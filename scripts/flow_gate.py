#!/usr/bin/env python3
"""Flow gate on the routed levels"""

import re
import sys
from pathlib import Path

LEVELS = ["cce_slice", "cce_top"]

MODES = ["func", "shift"]

# The specification's cap on SLVT cells, in percent of the cells
SLVT_LIMIT = 25.0


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def read_report(path):
    if not path.exists():
        raise SystemExit(f"gate: {path} is missing")
    return path.read_text()


def figure(text, pattern, report):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"gate: no '{pattern}' in {report}")
    return float(match.group(1))


def level_items(root, level):
    reports = root / "build" / level / "reports"
    report = reports / "final_timing.rpt"
    text = read_report(report)
    setup = figure(text, r"^wns max\s+(\S+)", report)
    total = figure(text, r"^tns max\s+(\S+)", report)
    hold = figure(text, r"^worst slack min\s+(\S+)", report)
    print(f"gate: {level} routed: wns {setup:.2f} ps, tns {total:.2f} ps, worst hold {hold:.2f} ps")
    items = {
        f"{level}_setup": (setup < 0, f"setup wns {setup:.2f} ps, tns {total:.2f} ps"),
        f"{level}_hold": (hold < 0, f"worst hold {hold:.2f} ps"),
    }

    # Global route overflow left for detailed routing
    overflow_report = reports / "global_route_overflow.rpt"
    overflow = int(figure(read_report(overflow_report), r"^overflow_tracks\s+(\d+)", overflow_report))
    items[f"{level}_global_overflow"] = (overflow > 0, f"{overflow} tracks of global route overflow")

    # Router violations with the fill in place
    drc = reports / "final_drc.rpt"
    count = len(re.findall(r"^violation type:", read_report(drc), re.M))
    items[f"{level}_router_drc"] = (count > 0, f"{count} router violations")

    # Constraints, endpoints, wires and supplies in each mode
    for mode in MODES:
        checks = reports / f"final_checks_{mode}.rpt"
        text = read_report(checks)
        unmatched = int(figure(text, r"^unmatched_constraints\s+(\d+)", checks))
        unconstrained = int(figure(text, r"^unconstrained_endpoints\s+(\d+)", checks))
        unrouted = int(figure(text, r"^unrouted_nets\s+(\d+)", checks))
        floating = int(figure(text, r"^unconnected_supplies\s+(\d+)", checks))
        items[f"{level}_{mode}_unmatched_constraints"] = (unmatched > 0, f"{unmatched} constraints match nothing")
        items[f"{level}_{mode}_unconstrained_endpoints"] = (unconstrained > 0, f"{unconstrained} unconstrained endpoints")
        if mode == MODES[0]:
            slvt = figure(text, r"^slvt_percent\s+(\S+)", checks)
            items[f"{level}_slvt_share"] = (slvt > SLVT_LIMIT, f"SLVT {slvt:.2f}% of cells (limit {SLVT_LIMIT:.0f}%)")
            items[f"{level}_unrouted_nets"] = (unrouted > 0, f"{unrouted} unrouted nets")
            items[f"{level}_unconnected_supplies"] = (floating > 0, f"{floating} unconnected supply pins or grids")
    return items


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(".")
    pending = read_pending(root / "signoff" / "pending")
    failed = []
    checked = set()
    for level in LEVELS:
        for key, (fails, text) in level_items(root, level).items():
            checked.add(key)
            if fails and key in pending:
                print(f"  pending  {key}: {text} ({pending[key]})")
            elif fails:
                print(f"  FAIL     {key}: {text}, and signoff/pending does not list it")
                failed.append(key)
            elif key in pending:
                print(f"  FAIL     {key}: listed in signoff/pending, but nothing fails ({text})")
                failed.append(key)
            else:
                print(f"  pass     {key}: {text}")
    for key in pending:
        if ":" not in key and key.startswith(tuple(LEVELS)) and key not in checked:
            print(f"  FAIL     {key}: listed in signoff/pending, but this gate has no such item")
            failed.append(key)
    if failed:
        print(f"gate: FAIL ({len(failed)} items)")
        return 1
    print("gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
