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


def window_centre(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    box = None

    # intersect the layers' extents, since long straps reach past the window
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        layer_box = kdb.Box()
        while not shapes.at_end():
            layer_box += shapes.shape().bbox().transformed(shapes.trans())
            shapes.next()
        if layer_box.empty() or layer_box.to_dtype(layout.dbu) == die:
            continue
        box = layer_box if box is None else box & layer_box
    if box is None or box.empty():
        fail(f"{path} holds no window inside the die")
    centre = box.to_dtype(layout.dbu).center()
    return die, centre.x, centre.y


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
        tiles = set()
        for path in windows:
            die, x, y = window_centre(path)
            if grid is None:
                columns, rows = grid_shape(total, die.width(), die.height())
                grid = (total, die, columns, rows)
            elif grid[0] != total or grid[1] != die:
                fail(f"{folder} judges another die or window count")
            columns, rows = grid[2], grid[3]
            column = min(columns - 1, int((x - die.left) / (die.width() / columns)))
            row = min(rows - 1, int((y - die.bottom) / (die.height() / rows)))
            tiles.add((column, row))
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
