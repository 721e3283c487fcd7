#!/usr/bin/env python3
"""Picture of a placed level with its spare clusters marked"""

import argparse
import pathlib
import re
import subprocess
import tempfile

BACKGROUND = (0, 0, 0)
CELL = (110, 110, 110)
MACRO = (150, 200, 120)
SPARE = (255, 40, 40)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words == ["END", name or ""]:
                name = None
    return sizes


def read_prefix(path):
    text = re.sub(r"\\\n\s*", " ", pathlib.Path(path).read_text())
    match = re.search(r"^\s*(?:export\s+)?SPARE_PREFIX\s*\??=\s*(\S+)\s*$", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"spare map: {path} sets no SPARE_PREFIX")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings, which name SPARE_PREFIX")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG file to write")
    args = parser.parse_args()

    prefix = read_prefix(args.config)
    sizes = read_sizes(args.lef)
    text = pathlib.Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(v) / units for v in
                      re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    scale = args.width / (x1 - x0)
    width = args.width
    height = max(1, round((y1 - y0) * scale))
    pixels = bytearray(bytes(BACKGROUND) * (width * height))

    # Fill one rectangle given in microns
    def fill(left, bottom, right, top, colour, grow=0):
        column0 = max(0, int((left - x0) * scale) - grow)
        column1 = min(width - 1, int((right - x0) * scale) + grow)
        row0 = max(0, height - 1 - int((top - y0) * scale) - grow)
        row1 = min(height - 1, height - 1 - int((bottom - y0) * scale) + grow)
        for row in range(row0, row1 + 1):
            start = (row * width + column0) * 3
            pixels[start:start + (column1 - column0 + 1) * 3] = bytes(colour) * (column1 - column0 + 1)

    # Draw cells and macros, then the spares on top
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    spares = []
    count = 0
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", section):
        name, master, x, y = match.group(1), match.group(2), float(match.group(3)) / units, float(match.group(4)) / units
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        if name.replace("\\", "").startswith(prefix):
            spares.append((x, y, x + w, y + h))
        else:
            fill(x, y, x + w, y + h, MACRO if w > 5 or h > 1 else CELL)
        count += 1
    for box in spares:
        fill(*box, SPARE, grow=1)

    # Write the picture
    with tempfile.NamedTemporaryFile(suffix=".ppm") as image:
        image.write(f"P6 {width} {height} 255\n".encode() + bytes(pixels))
        image.flush()
        subprocess.run(["convert", image.name, "-strip", args.out], check=True)
    print(f"spare map: {count} cells, {len(spares)} of them spares, wrote {args.out}")


if __name__ == "__main__":
    main()
