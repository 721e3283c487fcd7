#!/usr/bin/env python3
# Placed slack against the pending list
import argparse
import re
import sys

SUMMARY = re.compile(r"^(setup|hold), (slow|fast) corner\s+worst\s+(-?\d+(?:\.\d+)?) ps")


def pending_keys(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def covered(level, keys):
    return any(key == f"{level}:slack" or key.startswith(f"{level}:slack:") for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("reports", nargs="+", help="LEVEL=placed timing report")
    args = parser.parse_args()
    keys = pending_keys(args.pending)
    failures = 0

    for entry in args.reports:
        level, path = entry.split("=", 1)
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"slack: {level}: cannot read {path}: {error}")
            failures += 1
            continue

        # read the worst setup and hold of each corner
        figures = {}
        for line in lines:
            match = SUMMARY.match(line)
            if match:
                figures[(match.group(1), match.group(2))] = float(match.group(3))
        for needed in (("setup", "slow"), ("hold", "fast")):
            if needed not in figures:
                print(f"slack: {level}: no {needed[0]} figure at the {needed[1]} corner in {path}")
                failures += 1

        # judge each figure
        for (check, corner), slack in sorted(figures.items()):
            if slack >= 0:
                verdict = "met"
            elif covered(level, keys):
                verdict = "negative, listed as pending"
            else:
                verdict = "negative and not listed: FAIL"
                failures += 1
            print(f"slack: {level}: {check} at {corner} corner {slack:.1f} ps, {verdict}")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
