#!/usr/bin/env python3
"""Cell counts of a netlist"""

import argparse
import collections
import pathlib
import re


def read_lef(paths):
    """Size and class of every LEF macro."""
    masters = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"area": 0.0, "class": ""}
            elif name and words[:1] == ["SIZE"]:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = words[1]
            elif words == ["END", name or ""]:
                name = None
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    counts = collections.Counter()
    for line in pathlib.Path(args.netlist).read_text().splitlines():
        match = instance.match(line)
        if match and match.group(1) in masters:
            counts[match.group(1)] += 1

    # Sort cells into kinds
    kinds = collections.Counter()
    areas = collections.Counter()
    slvt = 0
    for master, count in counts.items():
        if masters[master]["class"] == "BLOCK":
            kind = "macros"
        elif re.match(r"(DFF|SDF|DHL|DLL)", master):
            kind = "flip-flops and latches"
        elif master.startswith("ICG"):
            kind = "clock gates"
        elif master.startswith(("BUF", "HB")):
            kind = "buffers"
        elif master.startswith("INV"):
            kind = "inverters"
        elif master.startswith("TIE"):
            kind = "tie cells"
        elif master.startswith(("TAPCELL", "FILL", "DECAP")):
            kind = "taps and fill"
        else:
            kind = "logic"
        kinds[kind] += count
        areas[kind] += count * masters[master]["area"]
        if master.endswith("_SL") and kind != "macros":
            slvt += count

    # Report
    cells = sum(count for kind, count in kinds.items() if kind not in ("macros", "taps and fill"))
    print(f"netlist {args.netlist}")
    for kind in sorted(kinds):
        print(f"  {kind:24s} {kinds[kind]:8d} {areas[kind]:10.1f} um2")
    print(f"  {'cells':24s} {cells:8d} (without macros, taps and fill)")
    print(f"  {'cells without buffers':24s} {cells - kinds['buffers']:8d}")
    print(f"  {'SLVT share':24s} {100.0 * slvt / max(cells, 1):7.1f}% ({slvt} cells)")


if __name__ == "__main__":
    main()
