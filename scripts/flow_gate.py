#!/usr/bin/env python3
"""Flow gate on the last stage that each level reached"""

import re
import sys
from pathlib import Path

LEVELS = ["cce_slice", "cce_top"]

# Stages from the deepest down, each with its timing report
STAGES = [("final", "final_timing.rpt"), ("place", "place_timing.rpt")]


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def figure(text, pattern, report):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"gate: no '{pattern}' in {report}")
    return float(match.group(1))


def level_items(root, level):
    reports = root / "build" / level / "reports"
    for stage, name in STAGES:
        report = reports / name
        if report.exists():
            break
    else:
        raise SystemExit(f"gate: {level} has no timing report of any stage under {reports}")
    text = report.read_text()
    setup = figure(text, r"^wns max\s+(\S+)", report)
    total = figure(text, r"^tns max\s+(\S+)", report)
    hold = figure(text, r"^worst slack min\s+(\S+)", report)
    print(f"gate: {level} reached {stage}: wns {setup:.2f} ps, tns {total:.2f} ps, worst hold {hold:.2f} ps")
    items = {
        f"{level}_setup": (setup < 0, f"setup wns {setup:.2f} ps, tns {total:.2f} ps at {stage}"),
        f"{level}_hold": (hold < 0, f"worst hold {hold:.2f} ps at {stage}"),
    }
    if stage == "final":
        drc = reports / "final_drc.rpt"
        if not drc.exists():
            raise SystemExit(f"gate: {level} is routed but {drc} is missing")
        count = len(re.findall(r"^violation type:", drc.read_text(), re.M))
        print(f"gate: {level} router violations {count}")
        items[f"{level}_router_drc"] = (count > 0, f"{count} router violations")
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
