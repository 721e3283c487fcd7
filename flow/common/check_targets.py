#!/usr/bin/env python3
"""Design targets that sign-off does not measure, on the final layouts."""

import argparse
import re
import sys

CHANNEL_MAX_UM = 12.0
SLVT_MAX_SHARE = 0.25
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

# Fabric order on the south edge, west to east, each bus from bit 0
ROW_STREAM = ["in_data", "in_slot_valid", "in_tag", "in_last", "in_valid", "in_ready"]
COLUMN_STREAM = ["out_data", "out_slot_valid", "out_tag", "out_last", "out_valid", "out_ready"]
SOUTH_ORDER = ROW_STREAM + ["clk", "rst_n"] + COLUMN_STREAM
WEST_PATTERN = re.compile(r"^(apb_|pclk$|presetn$|scan_|test_mode$)")

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
SWAPPED = {"E", "W", "FE", "FW"}


class Results:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
        if not passed:
            self.failed += 1

    def note(self, name, detail):
        print(f"INFO  {name}: {detail}", flush=True)


def read_def(path, want_pins):
    """Die area, units, components and (optionally) pins of a DEF."""
    units = None
    die = None
    components = {}
    pins = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("PINS ") and want_pins:
                    section = "PINS"
                continue
            if stripped.startswith("END " + section):
                section = None
                if components and (pins or not want_pins):
                    break
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
                components[words[1]] = (words[2], location)
            else:
                text = " ".join(words)
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                use = re.search(r"\+ USE (\w+)", text)
                if placed and (not use or use.group(1) in ("SIGNAL", "CLOCK", "RESET", "SCAN")):
                    pins[words[1]] = (int(placed.group(2)), int(placed.group(3)))
    if units is None or die is None or not components:
        sys.exit(f"check_targets: {path} has no units, die area or components")
    return units, die, components, pins


def slvt_share(results, level, components):
    cells = [master for master, _ in components.values()
             if re.search(r"_ASAP7_75t_(L|SL|R)$", master) and not PHYSICAL_ONLY.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    if not cells:
        results.report(f"SLVT share, {level}", False, "no standard cells found")
        return
    share = slvt / len(cells)
    results.report(f"SLVT share, {level}", share <= SLVT_MAX_SHARE,
                   f"{slvt} of {len(cells)} logic cells, {100 * share:.1f}% (limit {100 * SLVT_MAX_SHARE:.0f}%)")


def channels(results, top, slice_def):
    units, _, components, _ = top
    slice_units, slice_die, _, _ = slice_def
    width = (slice_die[2] - slice_die[0]) / slice_units
    height = (slice_die[3] - slice_die[1]) / slice_units
    boxes = {}
    for name in SLICES:
        if name not in components or components[name][1] is None:
            results.report("slice channels", False, f"{name} is not placed in the top")
            return
        x, y, orientation = components[name][1]
        w, h = (height, width) if orientation in SWAPPED else (width, height)
        boxes[name] = (x / units, y / units, x / units + w, y / units + h)

    # Measure each gap to the nearest facing neighbour
    gaps = []
    for name, (x0, y0, x1, y1) in boxes.items():
        east = [other[0] - x1 for key, other in boxes.items()
                if key != name and other[0] >= x1 - 1e-6 and other[1] < y1 and other[3] > y0]
        north = [other[1] - y1 for key, other in boxes.items()
                 if key != name and other[1] >= y1 - 1e-6 and other[0] < x1 and other[2] > x0]
        if east:
            gaps.append((min(east), f"{name} east"))
        if north:
            gaps.append((min(north), f"{name} north"))
    if not gaps:
        results.report("slice channels", False, "no two slices face each other")
        return
    widest = max(gaps)
    listing = ", ".join(f"{label} {gap:.2f}" for gap, label in sorted(gaps, key=lambda item: item[1]))
    results.report("slice channels", widest[0] <= CHANNEL_MAX_UM + 1e-6,
                   f"widest {widest[0]:.2f} um at {widest[1]} (limit {CHANNEL_MAX_UM:.0f} um); {listing}")


def bus_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) else 0


def pin_sides(results, top):
    units, die, _, pins = top
    if not pins:
        results.report("pin sides", False, "no signal pins in the top's DEF")
        return
    wrong = []
    south = []
    for name, (x, y) in pins.items():
        x, y = x / units, y / units
        edges = {"S": y - die[1] / units, "N": die[3] / units - y, "W": x - die[0] / units, "E": die[2] / units - x}
        side = min(edges, key=edges.get)
        wanted = "W" if WEST_PATTERN.match(name) else "S"
        if side != wanted or edges[side] > 1.0:
            wrong.append(f"{name} on {side}")
        if side == "S":
            south.append((x, name))
    results.report("pin sides", not wrong,
                   f"{len(pins)} signal pins, {len(south)} on the south edge"
                   + (f"; wrong: {', '.join(sorted(wrong)[:8])}" if wrong else ""))

    # Compare the south edge, west to east, with the fabric's order
    expected = sorted((name for _, name in south if bus_key(name)[0] in SOUTH_ORDER),
                      key=lambda name: (SOUTH_ORDER.index(bus_key(name)[0]), bus_key(name)[1]))
    placed = [name for _, name in sorted(south) if bus_key(name)[0] in SOUTH_ORDER]
    missing = [base for base in SOUTH_ORDER if not any(bus_key(name)[0] == base for name in placed)]
    first = next((index for index, (a, b) in enumerate(zip(placed, expected)) if a != b), None)
    detail = f"{len(placed)} stream pins"
    if missing:
        detail += f"; missing: {' '.join(missing)}"
    if first is not None:
        detail += f"; pin {first} west to east is {placed[first]}, the fabric's order wants {expected[first]}"
    results.report("south pin order", not missing and first is None, detail)


def clock_figures(results, level, path):
    try:
        text = open(path).read()
    except OSError as error:
        results.report(f"clock figures, {level}", False, str(error))
        return
    blocks = re.findall(r"^Clock (\S+)\n\s+([\d.]+) source latency .*\n\s+-([\d.]+) target latency .*\n"
                        r"(?:.*\n)*?-+\n\s+([\d.]+) setup skew", text, re.MULTILINE)
    if not blocks:
        results.report(f"clock figures, {level}", False, f"no clock skew block in {path}")
        return
    for clock, source, target, skew in blocks:
        results.note(f"clock {clock}, {level}",
                     f"latency {float(source):.1f} ps at the launch and {float(target):.1f} ps at the capture of the worst pair, setup skew {float(skew):.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--slice-report", required=True)
    args = parser.parse_args()

    results = Results()
    print(f"targets: reading {args.slice_def}", flush=True)
    slice_def = read_def(args.slice_def, want_pins=False)
    print(f"targets: reading {args.top_def}", flush=True)
    top = read_def(args.top_def, want_pins=True)

    channels(results, top, slice_def)
    slvt_share(results, "scupper_ctu", top[2])
    slvt_share(results, "ctu_slice", slice_def[2])
    pin_sides(results, top)
    clock_figures(results, "scupper_ctu", args.top_report + ".skew")
    clock_figures(results, "ctu_slice", args.slice_report + ".skew")

    print(f"targets: {results.failed} failed", flush=True)
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
