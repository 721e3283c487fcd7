#!/usr/bin/env python3
# IR hot-spot report of whole sign-off runs
import argparse
import csv
import hashlib
import json
import math
import os
import pathlib
import re
import struct
import subprocess
import sys
import tomllib
import zlib

import numpy as np

RUNS = ("build/ctu_slice/signoff_full", "build/scupper_ctu/signoff_full")
RAILS = (("VDD", False), ("VSS", True))
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SHA256 = re.compile(r"^[0-9a-f]{64}$")

# Map and scale geometry, in pixels unless named
MAP_WIDTH = 400
MIN_BIN_UM = 1.0
MARGIN = 12
BAR_WIDTH = 14
STEPS = 16

# Palette entries, the colour steps last
WHITE, BLACK, MACRO_FILL, MACRO_EDGE, FIRST_STEP = range(5)
RAMP = ((0, 0, 150), (0, 100, 255), (0, 200, 210), (110, 215, 70),
        (250, 215, 0), (240, 120, 0), (190, 0, 0))

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}
GLYPH_SCALE = 2


def say(message):
    print(f"ir report: {message}", flush=True)


def fail(message):
    sys.exit(f"ir report: error: {message}")


def plain(name):
    return name.replace("\\", "")


def number(value, what, source):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{source}: {what} is {value!r}, not a number")
    return float(value)


def read_report(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("name", "verdict", "figures", "inputs"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    figures = report["figures"]
    for key in ("power_mw", "ir_drop_mv"):
        if key not in figures:
            fail(f"{path} has no figure {key}")
        number(figures[key], key, path)
    return report


def read_limits(path):
    try:
        limits = tomllib.loads(path.read_text())
        drop_pct = limits["limits"]["ir_drop_pct"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        fail(f"cannot read ir_drop_pct from {path}: {error!r}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    return number(drop_pct, "ir_drop_pct", path), {name: number(mw, name, path) for name, mw in macro_mw.items()}


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        name = None
        for line in lines:
            tokens = line.replace(";", " ").split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) > 1:
                name = tokens[1]
                masters[name] = {"class": None, "size": None}
            elif name and tokens[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(tokens[1:])
            elif name and tokens[0] == "SIZE" and len(tokens) >= 4:
                try:
                    masters[name]["size"] = (float(tokens[1]), float(tokens[3]))
                except ValueError:
                    fail(f"{path}: unreadable size of {name}: {line.strip()}")
            elif name and tokens[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    units = None
    die = None
    declared = None
    components = {}
    statement = ""
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if not inside:
                tokens = line.split()
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(tokens[3])
                elif tokens[:1] == ["DIEAREA"]:
                    die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif tokens[:1] == ["COMPONENTS"]:
                    declared = int(tokens[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}: unreadable component '{' '.join(fields)}'")
            placed = PLACEMENT.search(" ".join(fields))
            location = (float(placed.group(1)), float(placed.group(2)), placed.group(3)) if placed else None
            components[plain(fields[1])] = (fields[2], location)
        else:
            fail(f"{path} ends inside its COMPONENTS section or has none")
    if units is None or die is None or len(die) != 4:
        fail(f"{path} lacks UNITS or DIEAREA")
    if len(components) != declared:
        fail(f"{path} declares {declared} components and holds {len(components)}")
    outline = tuple(value / units for value in die)
    placed = {name: (master, None if location is None else (location[0] / units, location[1] / units, location[2]))
              for name, (master, location) in components.items()}
    return outline, placed


def read_voltages(path, rail, ground, supply, components):
    needed = {"Instance", "Layer", "X location", "Y location", "Voltage"}
    worst = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for line, row in enumerate(reader, start=2):
            try:
                voltage = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                fail(f"{path}:{line}: unreadable row {row}")
            if not (math.isfinite(voltage) and 0.0 <= voltage <= supply):
                fail(f"{path}:{line}: voltage {voltage} outside 0 to {supply} V")
            name = plain(row["Instance"])
            if name not in components:
                fail(f"{path}:{line}: instance {name} is not in the layout")
            drop = 1000.0 * (voltage if ground else supply - voltage)
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, x, y)

    # Every placed instance has a pin on each rail, so a short file is a cut one
    missing = len(components) - len(worst)
    if missing:
        example = next(name for name in components if name not in worst)
        fail(f"{path}: {missing} of {len(components)} instances have no {rail} pin voltage "
             f"(first: {example}); the file is truncated or from another layout")
    return worst


def read_instance_power(path):
    power = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            fail(f"{path} lacks the columns instance, cell and total_w")
        for line, row in enumerate(reader, start=2):
            try:
                power[plain(row["instance"])] = 1e6 * float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{path}:{line}: unreadable row {row}")
    return power


def block_power(report, master):
    for path in report["inputs"]:
        if not path.endswith("/report.json"):
            continue
        try:
            block = json.loads(pathlib.Path(path).read_text())
        except (OSError, ValueError):
            continue
        if block.get("name") == master and "power_mw" in block.get("figures", {}):
            return number(block["figures"]["power_mw"], "power_mw", path)
    return None


def matching_commits(inputs):
    tracked = {path: digest for path, digest in inputs.items()
               if not path.startswith("build/") and isinstance(digest, str) and SHA256.match(digest)}
    if not tracked:
        return tracked, None

    def git(*arguments, text=True):
        return subprocess.run(["git", *arguments], capture_output=True, text=text, check=True).stdout

    try:
        history = git("rev-list", "--reverse", "HEAD").split()
        digests = {}
        matches = []
        for commit in history:
            blobs = {}
            for entry in git("ls-tree", "-r", commit, "--", *tracked).splitlines():
                meta, path = entry.split("\t", 1)
                blobs[path] = meta.split()[2]
            if set(blobs) != set(tracked):
                continue
            for blob in blobs.values():
                if blob not in digests:
                    digests[blob] = hashlib.sha256(git("cat-file", "blob", blob, text=False)).hexdigest()
            if all(digests[blobs[path]] == digest for path, digest in tracked.items()):
                matches.append(commit)
    except (OSError, subprocess.CalledProcessError):
        return tracked, None
    return tracked, (history, matches)


def commit_sentence(inputs):
    tracked, found = matching_commits(inputs)
    if not tracked:
        return "The run records no commit and no committed input."
    lead = f"The run records no commit, only the content of its inputs. Its {len(tracked)} committed inputs"
    if found is None:
        return f"{lead} could not be compared with a commit, because this is not a git checkout."
    history, matches = found
    if not matches:
        return f"{lead} match no commit of this checkout, so it was made from changed files."
    first = history.index(matches[0])
    last = history.index(matches[-1])
    short = [commit[:7] for commit in matches]
    if last - first + 1 != len(matches):
        return f"{lead} match {len(matches)} commits between {short[0]} and {short[-1]}."
    if last == len(history) - 1:
        return f"{lead} match commit {short[0]} and every later commit."
    return f"{lead} match commits {short[0]} to {short[-1]}."


def macro_box(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (215, 215, 215), (110, 110, 110)]
    stops = np.linspace(0.0, 1.0, len(RAMP))
    samples = (np.arange(STEPS) + 0.5) / STEPS
    for fraction in samples:
        colours.append(tuple(int(round(np.interp(fraction, stops, [c[k] for c in RAMP]))) for k in range(3)))
    return colours


def step_of(drop, scale_mv):
    return FIRST_STEP + min(STEPS - 1, max(0, int(drop / scale_mv * STEPS)))


def draw_text(canvas, text, left, top):
    for character in text:
        rows = GLYPHS[character].split()
        glyph = np.array([[bit == "1" for bit in row] for row in rows])
        glyph = np.kron(glyph, np.ones((GLYPH_SCALE, GLYPH_SCALE), dtype=bool))
        height, width = glyph.shape
        region = canvas[top:top + height, left:left + width]
        region[glyph[:region.shape[0], :region.shape[1]]] = BLACK
        left += width + GLYPH_SCALE


def text_width(text):
    return len(text) * 6 * GLYPH_SCALE


def rectangle(canvas, left, top, right, bottom, colour):
    canvas[top, left:right + 1] = colour
    canvas[bottom, left:right + 1] = colour
    canvas[top:bottom + 1, left] = colour
    canvas[top:bottom + 1, right] = colour


def png_bytes(canvas, colours, note):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height, width = canvas.shape
    rows = np.zeros((height, width + 1), dtype=np.uint8)
    rows[:, 1:] = canvas
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"PLTE", bytes(value for colour in colours for value in colour))
            + chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1", "replace"))
            + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def draw_map(die, pins, macros, scale_mv, limit_mv, note):
    left_um, bottom_um, right_um, top_um = die
    bin_um = max(MIN_BIN_UM, (right_um - left_um) / MAP_WIDTH)
    columns = math.ceil((right_um - left_um) / bin_um)
    rows = math.ceil((top_um - bottom_um) / bin_um)
    zoom = max(1, MAP_WIDTH // columns)

    # Keep the worst pin of each bin
    worst = np.full((rows, columns), -1.0)
    if pins:
        drops, xs, ys = (np.array(values) for values in zip(*pins))
        column = np.clip(((xs - left_um) / bin_um).astype(int), 0, columns - 1)
        row = np.clip(((top_um - ys) / bin_um).astype(int), 0, rows - 1)
        np.maximum.at(worst, (row, column), drops)
    cells = np.full(worst.shape, WHITE, dtype=np.uint8)
    filled = worst >= 0.0
    cells[filled] = [step_of(drop, scale_mv) for drop in worst[filled]]

    # Fill macro footprints grey where no cell pin falls
    for box, *_ in macros:
        c0 = max(0, int((box[0] - left_um) / bin_um))
        c1 = min(columns, math.ceil((box[2] - left_um) / bin_um))
        r0 = max(0, int((top_um - box[3]) / bin_um))
        r1 = min(rows, math.ceil((top_um - box[1]) / bin_um))
        block = cells[r0:r1, c0:c1]
        block[block == WHITE] = MACRO_FILL

    # Lay out the map, the colour bar and its labels
    map_height = rows * zoom
    map_width = columns * zoom
    bar_height = max(map_height, 160)
    label = f"{scale_mv:.1f} mV"
    width = MARGIN + map_width + 2 * MARGIN + BAR_WIDTH + 8 + text_width(label) + MARGIN
    height = MARGIN + max(map_height, bar_height) + MARGIN
    canvas = np.full((height, width), WHITE, dtype=np.uint8)
    canvas[MARGIN:MARGIN + map_height, MARGIN:MARGIN + map_width] = np.kron(
        cells, np.ones((zoom, zoom), dtype=np.uint8))

    def pixel(x_um, y_um):
        return (MARGIN + int((x_um - left_um) / bin_um * zoom),
                MARGIN + int((top_um - y_um) / bin_um * zoom))

    # Outline the macros and mark the pin that the IR run reports for each
    for box, *_ in macros:
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        rectangle(canvas, x0, y0, min(x1, MARGIN + map_width - 1), min(y1, MARGIN + map_height - 1), MACRO_EDGE)
    for _, drop, x_um, y_um in macros:
        x, y = pixel(x_um, y_um)
        x = min(max(x, MARGIN + 4), MARGIN + map_width - 5)
        y = min(max(y, MARGIN + 4), MARGIN + map_height - 5)
        canvas[y - 4:y + 5, x - 4:x + 5] = BLACK
        canvas[y - 3:y + 4, x - 3:x + 4] = step_of(drop, scale_mv)

    # Draw the die outline
    rectangle(canvas, MARGIN - 1, MARGIN - 1, MARGIN + map_width, MARGIN + map_height, BLACK)

    # Draw the colour bar from 0 at the bottom to the scale's top
    bar_left = MARGIN + map_width + 2 * MARGIN
    bar_top = MARGIN
    for step in range(STEPS):
        upper = bar_top + round(bar_height * (STEPS - 1 - step) / STEPS)
        lower = bar_top + round(bar_height * (STEPS - step) / STEPS)
        canvas[upper:lower, bar_left:bar_left + BAR_WIDTH] = FIRST_STEP + step
    rectangle(canvas, bar_left - 1, bar_top - 1, bar_left + BAR_WIDTH, bar_top + bar_height, BLACK)
    text_left = bar_left + BAR_WIDTH + 8
    glyph_height = 7 * GLYPH_SCALE
    draw_text(canvas, label, text_left, bar_top)
    draw_text(canvas, "0 mV", text_left, bar_top + bar_height - glyph_height)

    # Mark the limit on the bar
    if limit_mv < scale_mv:
        tick = bar_top + round(bar_height * (1.0 - limit_mv / scale_mv))
        canvas[tick, bar_left - 5:bar_left + BAR_WIDTH + 5] = BLACK
        label_top = min(max(tick - glyph_height // 2, bar_top + glyph_height + 4),
                        bar_top + bar_height - 2 * glyph_height - 4)
        draw_text(canvas, f"{limit_mv:.1f}", text_left, label_top)
    else:
        canvas[bar_top, bar_left - 5:bar_left + BAR_WIDTH + 5] = BLACK

    # Write an indexed PNG directly, so that no colour reduction pass is needed and the
    # generator note in its text chunk is not stripped
    return png_bytes(canvas, palette(), note), bin_um, width, height


def cell_text(master, kind):
    if kind:
        return f"``{master}`` ({kind}, macro)"
    return f"``{master}``"


def power_text(value, estimate):
    if value is None:
        return "not stated"
    text = f"{value:,.2f}"
    return f"{text} (estimate)" if estimate else text


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def report_level(folder, args, masters):
    say(f"reading {folder}")
    report = read_report(folder / "report.json")
    name = report["name"]
    figures = report["figures"]
    limits_path = pathlib.Path(args.limits_dir) / f"{name}.limits.toml"
    limit_pct, macro_mw = read_limits(limits_path)
    supply_mv = 1000.0 * args.supply
    limit_mv = limit_pct / 100.0 * supply_mv
    say(f"{name}: verdict {report['verdict']}, load {figures['power_mw']:.2f} mW, "
        f"limit {limit_pct}% ({limit_mv:.2f} mV) from {limits_path}")

    say(f"{name}: reading layout/final.def")
    die, components = read_def(folder / "layout" / "final.def")
    unknown = sorted({master for master, _ in components.values() if master not in masters})
    if unknown:
        fail(f"{name}: the LEF files given do not define {', '.join(unknown[:5])}")
    say(f"{name}: {len(components):,} instances on a die of {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    say(f"{name}: reading power/instances.tsv")
    cell_power = read_instance_power(folder / "power" / "instances.tsv")
    absent = [instance for instance in components if instance not in cell_power]
    if absent:
        fail(f"{name}: power/instances.tsv lacks {len(absent)} instances (first: {absent[0]})")

    # Classify macros and give each the load that the IR run puts on it
    kinds = {}
    loads = {}
    for instance, (master, location) in components.items():
        if masters[master]["class"] != "BLOCK":
            loads[instance] = (cell_power[instance], False)
            continue
        if location is None or masters[master]["size"] is None:
            fail(f"{name}: macro {instance} has no placement or no LEF size")
        own = block_power(report, master)
        if own is not None:
            kinds[instance] = "hardened block"
            loads[instance] = (1000.0 * own, False)
        elif master in macro_mw:
            kinds[instance] = "memory"
            loads[instance] = (cell_power[instance] + 1000.0 * macro_mw[master], True)
        else:
            kinds[instance] = "macro"
            loads[instance] = (cell_power[instance], False)
    total_mw = sum(load for load, _ in loads.values()) / 1000.0
    say(f"{name}: {len(kinds)} macros; cell and macro loads add up to {total_mw:.2f} mW "
        f"against power_mw {figures['power_mw']:.2f} mW")

    rails = []
    for rail, ground in RAILS:
        path = folder / "ir" / f"{rail}.voltage.csv"
        say(f"{name}: reading {path}")
        worst = read_voltages(path, rail, ground, args.supply, components)
        ranked = sorted(worst.items(), key=lambda item: -item[1][0])
        top_name, (top_drop, top_x, top_y) = ranked[0]
        say(f"{name}: {rail} worst {top_drop:.3f} mV ({100.0 * top_drop / supply_mv:.4f}%) "
            f"at {top_name} ({top_x:.3f}, {top_y:.3f})")
        rails.append((rail, worst, ranked))

    # The run's own figure is the worse rail, and a mismatch means mixed files
    worst_mv = max(ranked[0][1][0] for _, _, ranked in rails)
    if abs(worst_mv - figures["ir_drop_mv"]) > 0.005:
        fail(f"{name}: the voltage files give {worst_mv:.3f} mV and report.json {figures['ir_drop_mv']:.3f} mV")

    out = pathlib.Path(args.out)
    cite_from = pathlib.Path(args.cite_from) if args.cite_from else out.parent
    note = f"Generated by {args.generator} from the run folder {folder}"
    scale_mv = max(worst_mv, limit_mv)
    estimate = bool(macro_mw)

    # Opening paragraph
    files = {}
    lines = [f".. {note}. Rerun the command after a new sign-off run instead of editing this file.", ""]
    window = ""
    if "bench_workload_start_ns" in figures and "bench_workload_end_ns" in figures:
        window = (f" over the workload's window from {figures['bench_workload_start_ns']:,.0f} "
                  f"to {figures['bench_workload_end_ns']:,.0f} ns")
    paragraph = (f"The static IR drop of ``{name}`` comes from the whole sign-off run in ``{folder}`` "
                 f"(sign-off {report.get('version', 'version not stated')}, verdict {report['verdict']}). "
                 f"{commit_sentence(report['inputs'])} "
                 f"The drop was taken at a load of {figures['power_mw']:.1f} mW{window}, "
                 f"against the specification's limit of {limit_pct}% of the {args.supply:.2f} V supply "
                 f"({limit_mv:.2f} mV) on each rail.")
    if estimate:
        paragraph += (" The memories' loads are the specification's estimates "
                      f"({', '.join(f'{mw} mW per ``{master}``' for master, mw in macro_mw.items())}), "
                      "so every figure here is an estimate.")
    lines += [paragraph, ""]

    # Summary of both rails
    summary = []
    for rail, worst, ranked in rails:
        top_name, (top_drop, top_x, top_y) = ranked[0]
        percent = 100.0 * top_drop / supply_mv
        summary.append([rail, f"{top_drop:.2f}", f"{percent:.3f}", f"{limit_pct}",
                        "met" if percent <= limit_pct else "over",
                        f"``{top_name}`` ({top_x:.2f}, {top_y:.2f})"])
    lines += list_table(f"Worst static IR drop of ``{name}``",
                        ["rail", "drop (mV)", "drop (%)", "limit (%)", "result", "worst pin at (x, y in um)"],
                        summary, [8, 10, 10, 10, 8, 54])

    for rail, worst, ranked in rails:
        stem = f"{name}_{rail.lower()}"
        png = out / f"{stem}.png"
        say(f"{name}: drawing {png.name}")
        pins = [entry for instance, entry in worst.items() if instance not in kinds]
        macros = []
        for instance in kinds:
            master, location = components[instance]
            macros.append((macro_box(location, masters[master]["size"]), *worst[instance]))
        files[png], bin_um, width, height = draw_map(die, pins, macros, scale_mv, limit_mv, note)
        say(f"{name}: {png.name} is {width} x {height} pixels, {len(files[png]):,} bytes")

        # Picture with its caption
        caption = (f"{rail} drop of ``{name}``, the worst pin in each {bin_um:.2f} um square on a scale "
                   f"of 0 to {scale_mv:.1f} mV.")
        if limit_mv < scale_mv:
            caption += f" The tick on the scale marks the limit of {limit_mv:.1f} mV."
        else:
            caption += " The top of the scale is the limit."
        if macros:
            caption += (" Macros are grey, each with a square coloured by the drop at the pin "
                        "that the IR run reports for it.")
        lines += [f".. figure:: {os.path.relpath(png, cite_from)}", "", f"   {caption}", ""]

        # Worst instances that draw current
        listed = []
        for instance, (drop, x, y) in ranked:
            master = components[instance][0]
            if masters[master]["class"] in PHYSICAL_CLASSES:
                continue
            load, load_estimate = loads[instance]
            listed.append([str(len(listed) + 1), f"``{instance}``", cell_text(master, kinds.get(instance)),
                           f"{x:.2f}", f"{y:.2f}", f"{drop:.2f}", power_text(load, load_estimate)])
            if len(listed) == args.count:
                break
        lines += list_table(f"Worst {rail} drop of ``{name}`` by instance",
                            ["rank", "instance", "cell", "x (um)", "y (um)", "drop (mV)", "load (uW)"],
                            listed, [4, 40, 22, 8, 8, 8, 10])
        say(f"{name}: {rail} worst {len(listed)} instances that draw current:")
        for row in listed:
            print(f"  {row[5]:>7} mV  ({row[3]:>8}, {row[4]:>8})  {row[1].strip('`')}  {row[2].replace('``', '')}")

    closing = ("Fillers, decaps and tap cells draw no current and are left out of the instance tables, "
               "but the worst drop of each rail counts every pin.")
    if "memory" in kinds.values():
        closing += " A memory's load is its Liberty power plus the specification's estimate."
    if "hardened block" in kinds.values():
        closing += " A hardened block's load is the power of its own sign-off run."
    lines += [closing, ""]
    files[out / f"{name}.rst"] = "\n".join(lines).encode()
    return files, (name, [(rail, ranked[0][1][0]) for rail, _, ranked in rails], limit_mv)


def main():
    parser = argparse.ArgumentParser(description="IR hot-spot tables and drop maps of whole sign-off runs")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="whole sign-off run folders")
    parser.add_argument("--out", default="runs/ir", help="folder for the .rst fragments and pictures")
    parser.add_argument("--cite-from", help="folder of the document that includes the fragments "
                        "(the parent of --out unless set)")
    parser.add_argument("--limits-dir", default="signoff", help="folder of NAME.limits.toml")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--count", type=int, default=20, help="instances listed per rail")
    parser.add_argument("--generator", default="scripts/ir_report.py",
                        help="command named in the generated files")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    args = parser.parse_args()

    say(f"reading {len(args.lef)} LEF files")
    masters = read_lefs(args.lef)
    levels = [report_level(pathlib.Path(folder), args, masters) for folder in args.runs]

    # Write only once every level has been read, so that a failure leaves the old set whole
    pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)
    for files, _ in levels:
        for path, data in files.items():
            path.write_bytes(data)
            say(f"wrote {path}")

    say("summary")
    for _, (name, rails, limit_mv) in levels:
        for rail, drop in rails:
            state = "met" if drop <= limit_mv else "over"
            print(f"  {name:<12} {rail}  {drop:7.3f} mV  {100.0 * drop / (1000.0 * args.supply):6.3f}%  "
                  f"limit {limit_mv:.2f} mV  {state}")


if __name__ == "__main__":
    main()
