#!/usr/bin/env python3
"""Flat timing against each level's own and the pending list."""

import argparse
import os
import re
import sys

PENDING_KEY = "flat_timing"


def level_figures(path):
    """Worst setup at the slow corner and hold at the fast corner of a level's own report."""
    text = open(path).read()
    setup = re.search(r"^setup, slow corner\s+worst\s+(-?[\d.]+) ps", text, re.MULTILINE)
    hold = re.search(r"^hold, fast corner\s+worst\s+(-?[\d.]+) ps", text, re.MULTILINE)
    if not setup or not hold:
        sys.exit(f"flat timing: no worst setup or hold in {path}")
    return float(setup.group(1)), float(hold.group(1))


def session_figures(path):
    """Mode, corner, worst setup and hold and the worst slack across the slice boundary."""
    figures = {"crossing": {}}
    for line in open(path):
        match = re.match(r"^flat: (\S+) (\S+) (setup|hold) (-?[\d.]+) (\d+)$", line)
        if match:
            figures["mode"], figures["corner"] = match.group(1), match.group(2)
            figures[match.group(3)] = float(match.group(4))
            continue
        match = re.match(r"^flat: (\S+) (\S+) (setup|hold) none$", line)
        if match:
            # Nothing within 200 ps of failing: count it as 200.
            figures["mode"], figures["corner"] = match.group(1), match.group(2)
            figures[match.group(3)] = 200.0
            continue
        match = re.match(r"^flat: \S+ \S+ (setup|hold) class \{(.*)\} (-?[\d.]+) 1$", line)
        if match:
            check, slack = match.group(1), float(match.group(3))
            figures["crossing"][check] = min(slack, figures["crossing"].get(check, slack))
    if "setup" not in figures or "hold" not in figures:
        sys.exit(f"flat timing: {path} holds no worst setup and hold")
    return figures


def pending_keys(path):
    keys = []
    if os.path.exists(path):
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return [key for key in keys if key.startswith(PENDING_KEY) and ":" not in key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    top_setup, top_hold = level_figures(args.top_report)
    slice_setup, slice_hold = level_figures(args.slice_report)
    sessions = [session_figures(path) for path in args.logs]

    # Print the table, setup at SS and hold at FF
    print(f"{'mode':6} {'check':6} {'corner':6} {'flat':>8} {'crossing':>9} {'top':>8} {'slice':>8}   (ps)")
    worst = None
    for session in sessions:
        for check, corner, top, piece in (("setup", "SS", top_setup, slice_setup), ("hold", "FF", top_hold, slice_hold)):
            if session["corner"] != corner:
                continue
            flat = session[check]
            crossing = session["crossing"].get(check)
            crossing_text = f"{crossing:9.1f}" if crossing is not None else f"{'-':>9}"
            # The levels' own reports time the flow's constraints, which hold both modes at once.
            print(f"{session['mode']:6} {check:6} {corner:6} {flat:8.1f} {crossing_text} {top:8.1f} {piece:8.1f}")
            worst = flat if worst is None else min(worst, flat)

    if worst is None:
        print("flat timing: FAIL, no session at SS or FF")
        return 1
    if worst >= 0:
        print(f"flat timing: PASS, worst {worst:.1f} ps")
        return 0
    listed = pending_keys(args.pending)
    if listed:
        print(f"flat timing: OPEN, worst {worst:.1f} ps, listed in {args.pending} as {' '.join(listed)}")
        return 0
    print(f"flat timing: FAIL, worst {worst:.1f} ps and no {PENDING_KEY} row in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
