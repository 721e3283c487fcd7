#!/usr/bin/env python3
"""Worst-drop instances of a sign-off run"""

import argparse
import csv
import pathlib
import re
import sys

# Physical-only cells carry no current of their own
PHYSICAL = re.compile(r"^(FILLER|TAP|DECAP|PHY_|WELLTAP)")


def read_rail(path, nominal, ground):
    """Drop of every instance's supply pin on one rail, in mV, worst first."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"worst drop: {path} lacks the columns {sorted(needed)}")
        for line, row in enumerate(reader, start=2):
            try:
                voltage = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except ValueError:
                sys.exit(f"worst drop: {path}:{line}: unreadable row {row}")
            drop = voltage if ground else nominal - voltage
            rows.append((drop * 1000.0, row["Instance"], row["Terminal"], x, y))
    if not rows:
        sys.exit(f"worst drop: {path} has no instances")
    rows.sort(key=lambda item: -item[0])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--count", type=int, default=8, help="instances listed per rail")
    args = parser.parse_args()

    folder = pathlib.Path(args.run) / "ir"
    print(f"worst drop: reading {folder}")
    for rail, ground in (("VDD", False), ("VSS", True)):
        path = folder / f"{rail}.voltage.csv"
        if not path.is_file():
            sys.exit(f"worst drop: {path} is missing")
        rows = read_rail(path, args.supply, ground)
        cells = [row for row in rows if not PHYSICAL.match(row[1])]
        print(f"{rail}: {len(rows)} supply pins, worst {rows[0][0]:.2f} mV "
              f"({100.0 * rows[0][0] / (1000.0 * args.supply):.3f}%) at {rows[0][1]}")
        print(f"  {'drop (mV)':>10}  {'x (um)':>8}  {'y (um)':>8}  instance")
        for drop, instance, _, x, y in cells[:args.count]:
            print(f"  {drop:10.2f}  {x:8.2f}  {y:8.2f}  {instance}")


if __name__ == "__main__":
    main()
