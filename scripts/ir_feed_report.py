#!/usr/bin/env python3
"""Slice feed IR: worst drop at the slices' landings and in the band."""

import argparse
import csv
import os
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
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        limit_pct = float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        fail(f"{args.limits} has no ir_drop_pct")
    limit_mv = limit_pct / 100.0 * args.volts * 1000.0

    def is_slice(name):
        return name in args.slices

    def is_load(name):
        return name.startswith("feed_load_")

    def is_band(name):
        return not is_slice(name) and not is_load(name)

    print(f"ir-feed: limit {limit_pct}% ({limit_mv:.1f} mV)")
    print(f"{'rail':5} {'slices at centre':>17} {'slices at landings':>19} {'band':>7}  worst band pin")
    failed = []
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
                failed.append(f"{net} {where} {figure[0]:.2f} mV")
    if failed:
        print(f"ir-feed: FAIL, over {limit_mv:.1f} mV: {', '.join(failed)}")
        sys.exit(1)
    print(f"ir-feed: PASS, every landing and band pin within {limit_mv:.1f} mV")


if __name__ == "__main__":
    main()
