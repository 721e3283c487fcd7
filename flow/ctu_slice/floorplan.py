#!/usr/bin/env python3
"""Slice floorplan generator"""

import argparse
import json
import math
import pathlib
import re
import sys

# Plan of the slice
BANK_MASTER = "fakeregfile_128x64"
BANKS_PER_SET = 4
BANK_PITCH_ROWS = 128
SCAN_FLOP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
PORT_BUFFER = "BUFx2_ASAP7_75t_L"
TAP_CELL = "TAPCELL_ASAP7_75t_L"
TAP_DISTANCE = 25.0
# Every signal pin of a bank sits on the M4 track pitch from the bank's
# origin. A mirrored bank's pins miss the vertical tracks, so the router
# reaches them only along M4, and each bank origin must lie on that pitch
# as well as on a row. The bank pitch of 128 rows (34.56 um) is a multiple
# of both.
BANK_PIN_GRID = 0.048

# Pin groups along the south edge, west to east
PIN_GROUPS = [
    ("scan inputs", [r"scan_en", r"scan_in\[\d+\]"]),
    ("input segment", [r"in_valid", r"in_last", r"in_tag\[\d+\]", r"in_data\[\d+\]"]),
    ("credits", [r"in_credit", r"out_credit"]),
    ("clock and reset", [r"clk", r"rst_n"]),
    ("config", [r"cfg_\w+(\[\d+\])?"]),
    ("status", [r"stat_\w+"]),
    ("output segment", [r"out_valid", r"out_last", r"out_tag\[\d+\]", r"out_data\[\d+\]"]),
    ("scan outputs", [r"scan_out\[\d+\]"]),
]
PIN_LAYER = "M5"
PIN_TRACK_OFFSET = 0.012
PIN_TRACK_PITCH = 0.048
PIN_MIN_TRACKS = 2
PIN_SIZE = (0.024, 0.192)
PIN_GROUP_GAP = 1.0


def read_lef_sizes(paths):
    """Sizes of every macro and site in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
    return sizes


def read_netlist(path, sizes):
    """Masters of all instances and the number of port bits of the top module."""
    masters = {}
    port_bits = 0
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*(.+);")
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in pathlib.Path(path).read_text().splitlines():
        match = declaration.match(line)
        if match:
            width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
            port_bits += width * len(match.group(5).split(","))
            continue
        match = instance.match(line)
        if match and match.group(1) in sizes:
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters, port_bits


def snap(value, grid, mode=round):
    return mode(value / grid + 1e-9) * grid


def bank_columns(core_x0, channel, bank_width, site_width):
    """West edges of set A and set B."""
    set_a = core_x0
    set_b = core_x0 + snap(bank_width + channel, site_width, math.ceil)
    return set_a, set_b


def stack_bottom(core_y0, core_y1, stack_height, halo, least_row_span, row_height):
    """Lower edge of the bank stacks: centred where rows of the least width fit
    at both ends, so that the far bank lies closer to the input buffer by the
    south edge, else against the north edge."""
    spare = core_y1 - core_y0 - stack_height
    if spare / 2 >= halo + least_row_span:
        return core_y0 + snap(spare / 2, row_height, math.floor)
    return core_y0 + snap(spare, row_height, math.floor)


def row_pieces(core, banks_bottom, banks_top, set_a, set_b, bank_width, halo, row_height):
    """Width of each row piece, as the rows will be cut around the banks."""
    x0, y0, x1, y1 = core
    beside = [(set_a + bank_width + halo, set_b - halo), (set_b + bank_width + halo, x1)]
    whole = [(x0, x1)]
    pieces = []
    for lower, upper, spans in ((y0, banks_bottom - halo, whole), (banks_bottom - halo, banks_top + halo, beside),
                                (banks_top + halo, y1, whole)):
        rows = int(max(upper - lower, 0) / row_height + 1e-9)
        pieces += [(rows, right - left) for left, right in spans if right > left and rows]
    return pieces


def tap_area(pieces, sizes):
    """Endcaps at both ends of each row piece and taps every other row at TAP_DISTANCE."""
    width, height = sizes[TAP_CELL]
    count = 0
    for rows, length in pieces:
        count += rows * (2 + length / (2 * TAP_DISTANCE))
    return count * width * height, int(count)


def read_settings(path):
    """The flow's settings, as 'export NAME = value' lines of its configuration."""
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+([A-Z0-9_]+)\s*=\s*([^$]*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def outline(args):
    settings = read_settings(args.config)
    args.utilization = float(settings["FLOORPLAN_UTILIZATION"]) / 100
    args.aspect = float(settings["FLOORPLAN_ASPECT"])
    args.channel = float(settings["BANK_CHANNEL"])
    args.halo = float(settings["MACRO_ROWS_HALO_X"])
    args.margin = float(settings["CORE_MARGIN_UM"])
    args.least_row_span = float(settings["ROW_MIN_WIDTH"])
    sizes = read_lef_sizes(args.lef)
    site_width, row_height = sizes[args.site]
    masters, port_bits = read_netlist(args.netlist, sizes)
    bank_width, bank_height = sizes[BANK_MASTER]
    banks = masters.get(BANK_MASTER, 0)
    if banks != 2 * BANKS_PER_SET:
        sys.exit(f"floorplan: the netlist holds {banks} {BANK_MASTER}, the plan has {2 * BANKS_PER_SET}")

    # Areas that the core must hold at the start of placement
    cell_area = sum(count * sizes[m][0] * sizes[m][1] for m, count in masters.items() if m != BANK_MASTER)
    scan_growth = 0.0
    flops = 0
    for master, count in masters.items():
        match = re.match(r"(DFFHQNx\d)_(.+)$", master)
        if match and match.group(1) in SCAN_FLOP:
            scan = f"{SCAN_FLOP[match.group(1)]}_{match.group(2)}"
            scan_growth += count * (sizes[scan][0] * sizes[scan][1] - sizes[master][0] * sizes[master][1])
            flops += count
    buffer_area = port_bits * sizes[PORT_BUFFER][0] * sizes[PORT_BUFFER][1]
    macro_area = banks * bank_width * bank_height
    fixed_area = cell_area + scan_growth + buffer_area + macro_area

    # Solve for the core at the target utilization, taps included
    stack_height = (BANKS_PER_SET - 1) * BANK_PITCH_ROWS * row_height + bank_height
    taps = 0.0
    for _ in range(20):
        core_area = (fixed_area + taps) / args.utilization
        width = snap(math.sqrt(core_area * args.aspect), site_width)
        height = snap(width / args.aspect, row_height)
        least_height = snap(stack_height + args.halo + args.least_row_span + row_height, row_height, math.ceil)
        height = max(height, least_height)
        core = (0.0, 0.0, width, height)
        set_a, set_b = bank_columns(0.0, args.channel, bank_width, site_width)
        banks_bottom = stack_bottom(0.0, height, stack_height, args.halo, args.least_row_span, row_height)
        pieces = row_pieces(core, banks_bottom, banks_bottom + stack_height, set_a, set_b, bank_width,
                            args.halo, row_height)
        new_taps, tap_count = tap_area(pieces, sizes)
        if abs(new_taps - taps) < 0.01:
            break
        taps = new_taps
    utilization = (fixed_area + taps) / (width * height)

    # Report the derivation
    rows = [
        ("standard cells from synthesis", cell_area),
        (f"scan flops, {flops} swapped, added", scan_growth),
        (f"port buffers, {port_bits}", buffer_area),
        (f"banks, {banks} of {bank_width} x {bank_height} um", macro_area),
        (f"taps and endcaps, about {tap_count}", taps),
        ("total at the start of placement", fixed_area + taps),
    ]
    print("floorplan: outline derivation")
    for label, value in rows:
        print(f"  {label:40s} {value:10.1f} um2")
    print(f"  core at {args.utilization:.0%} utilization: {core_area:.1f} um2, width over height {args.aspect:.4f}")
    print(f"  core snapped to sites of {site_width} um and rows of {row_height} um: {width:.3f} x {height:.3f} um")
    if height == least_height:
        print(f"  height raised to {least_height:.3f} um for the bank stack, its halo and {args.least_row_span} um of rows")
    print(f"  utilization at the start of placement {utilization:.1%}")

    # Write the flow's outline settings
    margin = args.margin
    die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    core_box = (margin, margin, margin + width, margin + height)
    text = (
        "# Slice outline from floorplan.py\n"
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core_box)}\n"
    )
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"floorplan: wrote {args.out}: die {die[2]:.3f} x {die[3]:.3f} um")


def natural_key(name):
    return [int(number) for number in re.findall(r"\d+", name)] + [name]


def port_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def place(args):
    objects = json.loads(pathlib.Path(args.objects).read_text())
    core = objects["core"]
    die = objects["die"]
    site_width, row_height = objects["site"]
    lines = []

    # Place set A mirrored against the west edge and set B facing it
    banks = sorted((m for m in objects["macros"] if m["master"] == BANK_MASTER), key=lambda m: natural_key(m["name"]))
    if len(banks) != 2 * BANKS_PER_SET:
        sys.exit(f"floorplan: found {len(banks)} instances of {BANK_MASTER}, the plan has {2 * BANKS_PER_SET}")
    others = [m["name"] for m in objects["macros"] if m["master"] != BANK_MASTER]
    if others:
        sys.exit(f"floorplan: macros outside the plan: {' '.join(others)}")
    bank_width, bank_height = banks[0]["width"], banks[0]["height"]
    set_a, set_b = bank_columns(core[0], args.channel, bank_width, site_width)
    pitch = BANK_PITCH_ROWS * row_height
    stack_height = (BANKS_PER_SET - 1) * pitch + bank_height
    bottom = stack_bottom(core[1], core[3], stack_height, args.halo, args.least_row_span, row_height)
    while abs(bottom / BANK_PIN_GRID - round(bottom / BANK_PIN_GRID)) > 1e-6:
        bottom += row_height
    lines.append("# Banks")
    for index, bank in enumerate(banks):
        column, orientation = (set_a, "MY") if index < BANKS_PER_SET else (set_b, "R0")
        y = bottom + (index % BANKS_PER_SET) * pitch
        lines.append(f"place_macro -macro_name {{{bank['name']}}} -location {{{column:.3f} {y:.3f}}} -orientation {orientation} -exact")
        print(f"floorplan: {bank['name']} at ({column:.3f}, {y:.3f}) {orientation}")
    print(f"floorplan: bank channel {set_b - set_a - bank_width:.3f} um, rows {set_b - set_a - bank_width - 2 * args.halo:.3f} um wide")
    above = core[3] - bottom - stack_height - args.halo
    print(f"floorplan: rows below the banks {bottom - core[1] - args.halo:.3f} um high, "
          f"above them {max(above, 0.0):.3f} um")

    # Place the pins in groups along the south edge
    ports = {p["name"] for p in objects["ports"]}
    groups = []
    for label, patterns in PIN_GROUPS:
        members = sorted((p for p in ports if any(re.fullmatch(r, p) for r in patterns)),
                         key=lambda p: ([i for i, r in enumerate(patterns) if re.fullmatch(r, p)][0], port_key(p)))
        ports -= set(members)
        groups.append((label, members))
    if ports:
        sys.exit(f"floorplan: ports in no pin group: {' '.join(sorted(ports))}")
    total = sum(len(members) for _, members in groups)
    start = die[0] + args.pin_edge
    span = die[2] - die[0] - 2 * args.pin_edge - PIN_GROUP_GAP * (len(groups) - 1)
    least_pitch = PIN_MIN_TRACKS * PIN_TRACK_PITCH
    if span / total < least_pitch:
        sys.exit(f"floorplan: {total} pins need {total * least_pitch:.1f} um of the south edge, it has {span:.1f}")
    lines.append("")
    lines.append("# Pins")
    y = die[1] + PIN_SIZE[1] / 2
    left = start
    for label, members in groups:
        width = span * len(members) / total
        step = max(PIN_MIN_TRACKS, width / len(members) / PIN_TRACK_PITCH)
        used = (len(members) - 1) * step * PIN_TRACK_PITCH
        base = (left + (width - used) / 2 - PIN_TRACK_OFFSET) / PIN_TRACK_PITCH
        tracks = [math.ceil(base + index * step) for index in range(len(members))]
        for member, track in zip(members, tracks):
            x = PIN_TRACK_OFFSET + track * PIN_TRACK_PITCH
            lines.append(f"place_pin -pin_name {{{member}}} -layer {PIN_LAYER} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}}")
        first_x = PIN_TRACK_OFFSET + tracks[0] * PIN_TRACK_PITCH
        print(f"floorplan: {label}: {len(members)} pins from x {first_x:.3f} to {x:.3f} um, "
              f"{step * PIN_TRACK_PITCH:.3f} um apart")
        left += width + PIN_GROUP_GAP

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    first = commands.add_parser("outline", help="outline from the synthesized netlist")
    first.add_argument("--netlist", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--site", default="asap7sc7p5t")
    first.add_argument("--config", required=True, help="the slice's flow settings")
    first.add_argument("--out", required=True)

    second = commands.add_parser("place", help="banks and pins from the queried objects")
    second.add_argument("--objects", required=True)
    second.add_argument("--channel", type=float, required=True)
    second.add_argument("--halo", type=float, required=True)
    second.add_argument("--least-row-span", type=float, required=True)
    second.add_argument("--pin-edge", type=float, default=1.0)
    second.add_argument("--out", required=True)

    args = parser.parse_args()
    {"outline": outline, "place": place}[args.command](args)


if __name__ == "__main__":
    main()
