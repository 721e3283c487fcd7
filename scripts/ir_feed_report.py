#!/usr/bin/env python3
"""Slice feed IR: worst drop at the slices' landings and in the band."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib


def fail(message):
    print(f"ir-feed: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_drops(path, net, volts):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    drops = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[0] != "Instance" or len(header) != 6:
            fail(f"{path} has no header")
        for row in reader:
            if len(row) != 6:
                fail(f"{path}: unparsed line {row}")
            try:
                voltage = float(row[5])
                x, y = float(row[3]), float(row[4])
            except ValueError:
                fail(f"{path}: unparsed line {row}")
            drop = volts - voltage if net == "VDD" else voltage
            drops.append((drop * 1000.0, row[0].replace("\\", ""), x, y))
    if not drops:
        fail(f"{path} holds no pin")
    return drops


def read_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        fail(f"{path} has no ir_drop_pct")


def signoff_drops(path, volts):
    """A level's worst drop a rail, as its whole sign-off run reports it."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    try:
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError):
        fail(f"{path} has no ir check")
    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([0-9.]+) % \(at most [0-9.]+\), [0-9.]+ mV at (\S+)", item.get("text", ""))
        if not match:
            fail(f"{path}: unparsed ir item {item}")
        drops[name[len("drop/"):]] = (float(match.group(1)) / 100.0 * volts * 1000.0, match.group(2))
    for net in ("VDD", "VSS"):
        if net not in drops:
            fail(f"{path} has no drop/{net}")
    return drops


def worst(drops, keep):
    chosen = [entry for entry in drops if keep(entry[1])]
    if not chosen:
        fail("a group of pins is empty")
    return max(chosen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the solver's voltage files")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--slices", nargs="+", default=["u_slice0", "u_slice1", "u_slice2", "u_slice3"])
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--slice-report", required=True, help="the slice's whole sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's whole sign-off report.json")
    parser.add_argument("--slice-limits", required=True)
    args = parser.parse_args()

    limit_pct = read_limit(args.limits)
    limit_mv = limit_pct / 100.0 * args.volts * 1000.0
    budget_pct = limit_pct + read_limit(args.slice_limits)
    budget_mv = budget_pct / 100.0 * args.volts * 1000.0
    own = signoff_drops(args.slice_report, args.volts)
    signoff_top = signoff_drops(args.top_report, args.volts)

    def is_slice(name):
        return name in args.slices

    def is_load(name):
        return name.startswith("feed_load_")

    def is_band(name):
        return not is_slice(name) and not is_load(name)

    print(f"ir-feed: limit {limit_pct}% ({limit_mv:.1f} mV)")
    print(f"{'rail':5} {'slices at centre':>17} {'slices at landings':>19} {'band':>7}  worst band pin")
    failed = []
    sums = []
    for net in ("VDD", "VSS"):
        centre = read_drops(os.path.join(args.dir, f"centre_{net}.voltage.csv"), net, args.volts)
        landings = read_drops(os.path.join(args.dir, f"landings_{net}.voltage.csv"), net, args.volts)
        centre_slice = worst(centre, is_slice)
        load = worst(landings, is_load)
        band = worst(landings, is_band)
        band_centre = worst(centre, is_band)
        print(f"{net:5} {centre_slice[0]:14.2f} mV {load[0]:16.2f} mV {band[0]:4.2f} mV  "
              f"{band[1]} ({band[2]:.1f}, {band[3]:.1f})")
        print(f"{'':5} band under the centre feed {band_centre[0]:.2f} mV, worst landing "
              f"{load[1]} ({load[2]:.1f}, {load[3]:.1f})")
        for figure, where in ((load, "slice landings"), (band, "band")):
            if figure[0] > limit_mv:
                failed.append(f"{net} {where} {figure[0]:.2f} mV over {limit_mv:.1f} mV")
        sums.append((net, load[0], signoff_top[net], own[net]))

    # Hierarchy sum at the slices' worst cells
    # The top's worst landing and the slice's worst cell need not lie over one
    # another, so the sum bounds the drop from above.
    print(f"ir-feed: drop at the slices' worst cells, top plus slice, against "
          f"{budget_pct:.1f}% ({budget_mv:.1f} mV) at 1x")
    print(f"{'rail':5} {'slice own':>10} {'landings':>11} {'sum':>15} {'sign-off':>11} {'sum':>15}")
    for net, landing, (centre_drop, centre_place), (slice_mv, slice_cell) in sums:
        landing_sum = landing + slice_mv
        centre_sum = centre_drop + slice_mv
        print(f"{net:5} {slice_mv:7.2f} mV {landing:8.2f} mV {landing_sum:6.2f} mV {landing_sum / args.volts / 10:5.3f}% "
              f"{centre_drop:8.2f} mV {centre_sum:6.2f} mV {centre_sum / args.volts / 10:5.3f}%")
        print(f"{'':5} slice's worst cell {slice_cell}, sign-off's worst top pin {centre_place}")
        if landing_sum > budget_mv:
            failed.append(f"{net} sum at the landings {landing_sum:.2f} mV over {budget_mv:.1f} mV")
    if failed:
        print(f"ir-feed: FAIL: {', '.join(failed)}")
        sys.exit(1)
    print(f"ir-feed: PASS, every landing and band pin within {limit_mv:.1f} mV, "
          f"and the sums at the landings within {budget_mv:.1f} mV")


if __name__ == "__main__":
    main()
