#!/usr/bin/env python3
# Slice copy power table and check
import argparse
import json
import math
import pathlib
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
COUNT = re.compile(r"^\s*(\w+)\s+(\d+)\s*$")
WINDOW_FIGURES = ("window_start_ps", "window_end_ps", "window_rows", "window_cycles", "bench_errors")
PARTS = ("internal", "switching", "leakage", "total")


class Missing(Exception):
    pass


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}")


def read_window(path):
    lines = read_lines(path)
    if "COPY ACTIVITY PASS" not in lines:
        raise Missing(f"{path} has no COPY ACTIVITY PASS line")
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match and match.group(1) in WINDOW_FIGURES:
            figures[match.group(1)] = int(match.group(2))
    absent = [name for name in WINDOW_FIGURES if name not in figures]
    if absent:
        raise Missing(f"{path} lacks {' '.join(absent)}")
    if figures["bench_errors"] != 0 or figures["window_rows"] != figures["window_cycles"]:
        raise Missing(f"{path}: {figures['bench_errors']} bench errors, "
                      f"{figures['window_rows']} rows in {figures['window_cycles']} cycles")
    return figures


def read_annotation(path, copy):
    lines = read_lines(path)
    if not any(line.startswith(f"copy power: {copy} done") for line in lines):
        raise Missing(f"{path} has no completion line for {copy}")
    try:
        start = lines.index("copy power: activity annotation") + 1
    except ValueError:
        raise Missing(f"{path} has no activity annotation report")

    # Take the count of each source up to the first line that is not one
    counts = {}
    for line in lines[start:]:
        match = COUNT.match(line)
        if not match:
            break
        counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if "vcd" not in counts or "unannotated" not in counts or total == 0:
        raise Missing(f"{path}: unreadable activity annotation report {counts}")
    return counts["vcd"], total


def read_power(path):
    try:
        report = json.loads(path.read_text())
        figures = {part: float(report["Total"][part]) * 1000.0 for part in PARTS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Missing(f"cannot parse {path}: {error!r}")
    for part, value in figures.items():
        if not math.isfinite(value) or value < 0:
            raise Missing(f"{path}: {part} power {value}")
    parts_sum = figures["internal"] + figures["switching"] + figures["leakage"]
    if figures["total"] <= 0 or abs(parts_sum - figures["total"]) > 0.005 * figures["total"]:
        raise Missing(f"{path}: total {figures['total']:.4f} mW against a sum of {parts_sum:.4f} mW")
    return figures


def bench_copy(design):
    try:
        instance = json.loads(pathlib.Path(design).read_text())["bench"]["instance"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Missing(f"cannot read the bench instance from {design}: {error!r}")
    return instance.split(".")[-1]


def main():
    parser = argparse.ArgumentParser(description="Tabulate the power of each slice copy and check the bench's copy")
    parser.add_argument("--work", required=True, help="folder with one subfolder a copy")
    parser.add_argument("--design", required=True, help="the slice's design description")
    parser.add_argument("--named", help="copy to check in place of the bench's")
    parser.add_argument("--margin-pct", type=float, default=2.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("copies", nargs="+")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    failures = []

    # Read each copy's window, annotation and power
    results = {}
    windows = {}
    for copy in args.copies:
        print(f"copy power: reading {copy}")
        try:
            windows[copy] = read_window(work / copy / "sim.log")
            annotated, pins = read_annotation(work / copy / "power.log", copy)
            figures = read_power(work / copy / "power.json")
        except Missing as error:
            failures.append(f"{copy}: {error}")
            continue
        figures["annotated_pct"] = 100.0 * annotated / pins
        figures["pins"] = pins
        results[copy] = figures
        if figures["annotated_pct"] < args.min_annotated_pct:
            failures.append(f"{copy}: {annotated} of {pins} pins annotated, "
                            f"under {args.min_annotated_pct:g}%")

    # Every copy must have seen the same window
    spans = {(window["window_start_ps"], window["window_end_ps"]) for window in windows.values()}
    if len(spans) > 1:
        failures.append(f"the copies' windows differ: {sorted(spans)}")
    for copy, window in windows.items():
        print(f"copy power: {copy} window {window['window_start_ps']} to {window['window_end_ps']} ps, "
              f"{window['window_cycles']} cycles, {window['window_rows']} rows")

    # Print the table
    print()
    print(f"{'copy':10} {'total mW':>10} {'internal':>10} {'switching':>10} {'leakage':>10} {'annotated':>10}")
    for copy in args.copies:
        if copy not in results:
            print(f"{copy:10} {'no figure':>10}")
            continue
        row = results[copy]
        print(f"{copy:10} {row['total']:10.3f} {row['internal']:10.3f} {row['switching']:10.3f} "
              f"{row['leakage']:10.3f} {row['annotated_pct']:9.2f}%")
    print()

    # Name the hottest copy and check the named one against it
    try:
        named = args.named or bench_copy(args.design)
    except Missing as error:
        failures.append(str(error))
        named = None
    source = "override" if args.named else args.design
    if results and len(results) == len(args.copies):
        ranked = sorted(results, key=lambda copy: results[copy]["total"], reverse=True)
        hottest = ranked[0]
        top = results[hottest]["total"]
        print(f"copy power: hottest {hottest}, {top:.3f} mW")
        if len(ranked) > 1:
            ahead = 100.0 * (top - results[ranked[1]]["total"]) / top
            coolest = ranked[-1]
            spread = 100.0 * (top - results[coolest]["total"]) / top
            print(f"copy power: {ahead:.2f}% above the next ({ranked[1]}), {spread:.2f}% above the coolest ({coolest})")
        if named not in results:
            failures.append(f"named copy {named} ({source}) has no figure")
        else:
            below = 100.0 * (top - results[named]["total"]) / top
            print(f"copy power: named copy {named} ({source}) is {below:.2f}% below the hottest "
                  f"(limit {args.margin_pct:g}%)")
            if below > args.margin_pct:
                failures.append(f"named copy {named} is {below:.2f}% below the hottest {hottest}")
    else:
        failures.append(f"{len(results)} of {len(args.copies)} copies have figures")

    for failure in failures:
        print(f"copy power: FAIL {failure}")
    print("SLICE COPY POWER " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
