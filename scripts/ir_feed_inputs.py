#!/usr/bin/env python3
"""Slice feed IR: loads, powers and sources for the top's grid."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib


def fail(message):
    print(f"ir-feed inputs: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_sources(path, net):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    try:
        points = table["power"]["sources"][net]
    except KeyError:
        fail(f"{path} has no sources for {net}")
    if not points:
        fail(f"{path} lists no {net} source")
    return [(layer, float(x), float(y)) for layer, x, y in points]


def read_macro_mw(paths):
    macro_mw = {}
    for path in paths:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
        macro_mw.update(table.get("power", {}).get("macro_mw", {}))
    return macro_mw


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    if "power_mw" not in report.get("figures", {}):
        fail(f"{path} has no power_mw figure")
    return report


# Current of each feed point in the slice's own run
# A feed point is a fixed voltage, so all the current of the segments that
# meet at its node is its own.
def feed_currents(run, sources, net):
    path = os.path.join(run, "ir", f"{net}.current.csv")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    layer = sources[0][0]
    nodes = collections.defaultdict(float)
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0] != "Node0 Layer":
            fail(f"{path} has no header")
        for row in reader:
            if len(row) != 7:
                fail(f"{path}: unparsed line {row}")
            current = float(row[6])
            if row[0] == layer:
                nodes[(round(float(row[1]), 3), round(float(row[2]), 3))] += current
            if row[3] == layer:
                nodes[(round(float(row[4]), 3), round(float(row[5]), 3))] += current
    by_column = collections.defaultdict(list)
    for key in nodes:
        by_column[round(key[0], 1)].append(key)
    loads = []
    for _, x, y in sources:
        near = [key for column in (round(x, 1) - 0.1, round(x, 1), round(x, 1) + 0.1)
                for key in by_column.get(round(column, 1), [])]
        if not near:
            near = list(nodes)
        best = min(near, key=lambda key: math.hypot(key[0] - x, key[1] - y))
        if math.hypot(best[0] - x, best[1] - y) > 0.5:
            fail(f"no {layer} node within 0.5 um of the feed point {x}, {y}")
        loads.append((x, y, nodes[best]))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--top-sources", required=True)
    parser.add_argument("--slice-sources", required=True)
    parser.add_argument("--limits", nargs="+", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    slice_report = read_report(args.slice_run)
    slice_mw = slice_report["figures"]["power_mw"]
    if slice_report.get("verdict") is None:
        fail("the slice's report has no verdict")
    print(f"ir-feed inputs: slice power {slice_mw:.2f} mW from {args.slice_run}")

    # Instance powers
    macro_mw = read_macro_mw(args.limits)
    path = os.path.join(args.top_run, "power", "instances.tsv")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    powers = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unparsed line {row}")
            if row["cell"] in macro_mw:
                watts += macro_mw[row["cell"]] / 1000.0
            powers.append((row["instance"], row["cell"], watts))
    slices = [name for name, cell, _ in powers if cell == "ctu_slice"]
    if len(slices) != 4:
        fail(f"expected four slice instances, found {len(slices)}")
    total = sum(watts for _, _, watts in powers) + len(slices) * slice_mw / 1000.0
    print(f"ir-feed inputs: {len(powers)} instances, {total * 1000:.2f} mW with the slices")
    with open(os.path.join(args.out, "powers.tsv"), "w") as handle:
        for name, cell, watts in powers:
            handle.write(f"{name}\t{cell}\t{watts:.6e}\n")
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump({"slice_mw": slice_mw, "total_mw": total * 1000, "slices": slices}, handle, indent=1)

    # Loads and sources of each rail
    for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
        loads = feed_currents(args.slice_run, read_sources(args.slice_sources, net), net)
        amps = sum(current for _, _, current in loads)
        print(f"ir-feed inputs: {net} {len(loads)} slice feed points carry {amps * 1000:.2f} mA "
              f"({amps * args.volts * 1000:.2f} mW at {args.volts} V)")
        if abs(amps * args.volts * 1000 - slice_mw) > 0.02 * slice_mw:
            fail(f"{net} feed currents do not add up to the slice's power")
        with open(os.path.join(args.out, f"loads_{net}.tsv"), "w") as handle:
            for x, y, current in loads:
                handle.write(f"{x:.3f}\t{y:.3f}\t{current:.6e}\n")
        sources = read_sources(args.top_sources, net)
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as handle:
            for layer, x, y in sources:
                handle.write(f"{x:.3f}, {y:.3f}, 1.6, {volts}\n")
        print(f"ir-feed inputs: {net} {len(sources)} bump feed points")


if __name__ == "__main__":
    main()
