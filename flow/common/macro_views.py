#!/usr/bin/env python3
"""Run-time copies of macro Liberty views without internal power"""

import argparse
import pathlib
import re
import sys


def strip_groups(text, name):
    """Return text without every group NAME(...) { ... } and the count removed."""
    pattern = re.compile(r"^[ \t]*" + name + r"\s*\([^)]*\)\s*\{", re.MULTILINE)
    pieces = []
    position = 0
    count = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            sys.exit(f"error: unbalanced braces in a {name} group at offset {match.start()}")
        end = index + 1
        if end < len(text) and text[end] == "\n":
            end += 1
        pieces.append(text[position:match.start()])
        position = end
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("liberty", nargs="+", help="kit Liberty files of the macros")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for source in map(pathlib.Path, args.liberty):
        text = source.read_text()
        stripped, count = strip_groups(text, "internal_power")
        if count == 0:
            sys.exit(f"error: {source} has no internal_power group; is it the kit's view?")
        if "internal_power" in stripped:
            sys.exit(f"error: internal_power left in {source} after stripping")
        if stripped.count("{") != stripped.count("}"):
            sys.exit(f"error: braces of {source} no longer balance")
        target = out / source.name
        target.write_text(stripped)
        print(f"macro_views: {source.name}: removed {count} internal_power groups, wrote {target}")


if __name__ == "__main__":
    main()
