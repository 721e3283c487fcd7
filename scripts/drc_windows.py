#!/usr/bin/env python3
"""DRC sample windows of sign-off runs"""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"drc-windows: error: {message}", file=sys.stderr)
    sys.exit(1)


def grid_shape(count, width, height):
    """Columns and rows of the window grid: the split of count into nearly square tiles."""
    best = None
    for columns in range(1, count + 1):
        if count % columns:
            continue
        rows = count // columns
        ratio = (width / columns) / (height / rows)
        score = abs(ratio - 1.0)
        if best is None or score < best[0]:
            best = (score, columns, rows)
    return best[1], best[2]


# GDS via layers V1 to V8 of the kit; the window layouts keep only the vias
# that fall inside a window, while wires and cells reach past it
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def read_window(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    vias = kdb.DBox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in VIA_LAYERS or info.datatype != 0:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            vias += shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            shapes.next()
    return top.dbbox(), vias


def window_tile(path, die, columns, rows):
    """Column and row of the window that a layout holds."""
    file_die, vias = read_window(path)
    if file_die != die:
        fail(f"{path} spans {file_die}, not the die {die}")
    if vias.empty():
        fail(f"{path} holds no via")
    tile_width, tile_height = die.width() / columns, die.height() / rows
    if vias.width() > 1.5 * tile_width or vias.height() > 1.5 * tile_height:
        fail(f"{path}: vias span {vias}, more than one window")
    column = (vias.center().x - die.left) / tile_width
    row = (vias.center().y - die.bottom) / tile_height
    for position in (column, row):
        if abs(position % 1.0 - 0.5) > 0.25:
            fail(f"{path}: vias centred at {vias.center()}, off the window grid")
    return min(columns - 1, int(column)), min(rows - 1, int(row))


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{report_path} has no drc check")
    total = None
    for note in drc.get("notes", []):
        match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            ran, total = int(match.group(1)), int(match.group(2))
    if total is None:
        fail(f"{report_path}: no window count among the drc notes")
    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(windows) != ran:
        fail(f"{folder}: {len(windows)} window files against {ran} in the report")
    violations = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if violations is None:
        fail(f"{report_path}: no drc_violations figure")
    return report, drc, windows, total, violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with report.json and drc/")
    args = parser.parse_args()

    covered = {}
    grid = None
    for folder in args.runs:
        report, drc, windows, total, violations = read_run(folder)
        print(f"drc-windows: reading {len(windows)} windows of {folder}")
        if grid is None:
            die, _ = read_window(windows[0])
            columns, rows = grid_shape(total, die.width(), die.height())
            grid = (total, die, columns, rows)
        elif grid[0] != total:
            fail(f"{folder} judges another window count")
        die, columns, rows = grid[1], grid[2], grid[3]
        tiles = set(window_tile(path, die, columns, rows) for path in windows)
        if len(tiles) != len(windows):
            fail(f"{folder}: {len(windows)} windows fall on {len(tiles)} tiles")
        new = tiles - set().union(*covered.values()) if covered else tiles
        covered[folder] = tiles
        print(f"drc-windows: {folder}: {drc['status']}, {violations} markers judged, "
              f"{len(tiles)} of {total} windows, {len(new)} not in the runs before it")

    total, die, columns, rows = grid
    union = set().union(*covered.values())
    print(f"drc-windows: {len(union)} of {total} windows covered together "
          f"({100.0 * len(union) / total:.1f}%), grid of {columns} x {rows} windows "
          f"of {die.width() / columns:.2f} x {die.height() / rows:.2f} um")

    # map, north up: a letter for the first run that covered a window
    letters = {folder: chr(ord("A") + index) for index, folder in enumerate(args.runs)}
    for folder in args.runs:
        print(f"  {letters[folder]} {folder}")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            mark = "."
            for folder in args.runs:
                if (column, row) in covered[folder]:
                    mark = letters[folder]
                    break
            line += mark
        print(f"  {line}")


if __name__ == "__main__":
    main()
