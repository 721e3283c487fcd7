#!/usr/bin/env python3
"""Hand-off GDS read-back"""

import argparse
import re
import sys

import klayout.db


def lef_size(path, macro):
    """Width and height of the macro in its LEF abstract."""
    text = open(path).read()
    found = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
    if not found:
        sys.exit(f"gds: no SIZE of {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="expected top cell")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the level's LEF abstract, for its outline")
    parser.add_argument("--blocks", nargs="*", default=[], help="cells whose placements in the top cell are counted")
    args = parser.parse_args()

    # Read the layout
    print(f"gds: reading {args.gds}", flush=True)
    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: {layout.cells()} cells, {len(layout.layer_indexes())} layers, top cells {' '.join(tops)}")
    failures = []
    if tops != [args.level]:
        failures.append(f"top cells are {tops}, not [{args.level}]")
        top = layout.top_cells()[0]
    else:
        top = layout.cell(args.level)

    # Compare the outline with the abstract
    box = top.dbbox()
    width, height = lef_size(args.lef, args.level)
    print(f"gds: {top.name} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um,"
          f" LEF outline {width:.3f} x {height:.3f} um")
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - width) > 0.001 \
            or abs(box.top - height) > 0.001:
        failures.append("the layout's extent differs from the LEF outline")

    # Count the blocks placed in the top cell
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    for block in args.blocks:
        print(f"gds: {placed.get(block, 0)} placements of {block} in {top.name}")
        if not placed.get(block):
            failures.append(f"no placement of {block}")

    # Name the cells that hold no shapes at all
    empty = [cell.name for cell in layout.each_cell()
             if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())]
    print(f"gds: cells without shapes: {' '.join(sorted(empty)) if empty else 'none'}")

    for failure in failures:
        print(f"gds: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"gds: {args.level} read back")


if __name__ == "__main__":
    main()
