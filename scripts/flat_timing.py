#!/usr/bin/env python3
"""Flat timing gate over both modes and both corners"""

import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]

# The 1.35 GHz timing ECO is timed from its own folders, and its items carry the prefix eco_
VARIANT = os.environ.get("FLAT_VARIANT", "")
if VARIANT not in ("", "eco"):
    raise SystemExit(f"flat: FLAT_VARIANT must be empty or eco, not '{VARIANT}'")
SUFFIX = "_eco" if VARIANT else ""
PREFIX = "eco_" if VARIANT else ""
INPUTS = [f"build/cce_top{SUFFIX}/final.v", f"build/cce_top{SUFFIX}/final.spef",
          f"build/cce_slice{SUFFIX}/final.v", f"build/cce_slice{SUFFIX}/final.spef"]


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
        raise ValueError(f"no '{pattern}' in {report}")
    return float(match.group(1))


def run_session(command, mode, corner, out_dir):
    report = out_dir / f"{mode}_{corner}.rpt"
    log = out_dir / f"{mode}_{corner}.log"
    report.unlink(missing_ok=True)
    env = dict(os.environ, MODE=mode, CORNER=corner, OUT=str(report), FLAT_VARIANT=VARIANT)
    print(f"flat: {mode} {corner} started, log {log}", flush=True)
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command + ["scripts/flat_timing.tcl"], env=env, stdout=output, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    seconds = time.monotonic() - start
    code = os.waitstatus_to_exitcode(status)
    memory = usage.ru_maxrss / 1024 / 1024
    print(f"flat: {mode} {corner} ended with {code} after {seconds:.0f} s, peak {memory:.1f} GB", flush=True)
    if code != 0 or not report.exists():
        errors = [line for line in log.read_text(errors="replace").splitlines() if "Error" in line or "ERROR" in line]
        detail = errors[-1] if errors else f"exit code {code}"
        raise ValueError(f"session failed ({detail}), see {log}")
    text = report.read_text()
    return {
        "setup": figure(text, r"^worst slack max\s+(\S+)", report),
        "tns": figure(text, r"^tns max\s+(\S+)", report),
        "hold": figure(text, r"^worst slack min\s+(\S+)", report),
        "setup_ends": int(figure(text, r"^violating endpoints max\s+(\d+)", report)),
        "hold_ends": int(figure(text, r"^violating endpoints min\s+(\d+)", report)),
        "unconstrained": int(figure(text, r"^unconstrained endpoints\s+(\d+)", report)),
        "unread": int(figure(text, r"^unread lines\s+(\d+)", report)),
        "seconds": seconds,
        "memory": memory,
    }


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(".")
    out_dir = Path(sys.argv[2]) if len(sys.argv) > 2 else root / "build" / "flat"
    command = shlex.split(os.environ.get("PNR_RUN", ""))
    if not command:
        raise SystemExit("flat: set PNR_RUN to the place-and-route command line")
    os.chdir(root)
    missing = [name for name in INPUTS if not Path(name).exists()]
    if missing:
        raise SystemExit(f"flat: missing inputs {' '.join(missing)}; build them with make first")
    out_dir.mkdir(parents=True, exist_ok=True)
    pending = read_pending(Path("signoff") / "pending")

    # Run the sessions one after another
    results = {}
    broken = []
    for mode in MODES:
        for corner in CORNERS:
            try:
                results[(mode, corner)] = run_session(command, mode, corner, out_dir)
            except ValueError as error:
                print(f"flat: {mode} {corner}: {error}")
                broken.append(f"{mode} {corner}")

    # Print the table
    print(f"{'mode':6} {'corner':6} {'setup wns':>10} {'setup tns':>13} {'hold wns':>9} "
          f"{'setup ends':>10} {'hold ends':>9} {'untimed':>8} {'unread':>6} {'time':>6} {'memory':>7}")
    for (mode, corner), row in results.items():
        print(f"{mode:6} {corner:6} {row['setup']:10.2f} {row['tns']:13.2f} {row['hold']:9.2f} "
              f"{row['setup_ends']:10d} {row['hold_ends']:9d} {row['unconstrained']:8d} {row['unread']:6d} "
              f"{row['seconds']:5.0f}s {row['memory']:5.1f}GB")

    # Judge each item against signoff/pending
    failed = []
    checked = set()
    for (mode, corner), row in results.items():
        items = {
            f"{PREFIX}flat_{mode}_{corner}_setup": (row["setup"] < 0, f"setup wns {row['setup']:.2f} ps, tns {row['tns']:.2f} ps, "
                                            f"{row['setup_ends']} endpoints"),
            f"{PREFIX}flat_{mode}_{corner}_hold": (row["hold"] < 0, f"worst hold {row['hold']:.2f} ps, {row['hold_ends']} endpoints"),
            f"{PREFIX}flat_{mode}_{corner}_read": (row["unread"] > 0, f"{row['unread']} unread lines"),
        }
        for key, (fails, text) in items.items():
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
    if not broken:
        for key in pending:
            if key.startswith(f"{PREFIX}flat_") and key not in checked:
                print(f"  FAIL     {key}: listed in signoff/pending, but this check has no such item")
                failed.append(key)
    for session in broken:
        print(f"  FAIL     session {session} did not finish")
    if failed or broken:
        print(f"flat: FAIL ({len(failed)} items, {len(broken)} sessions)")
        return 1
    print("flat: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
