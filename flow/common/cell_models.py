#!/usr/bin/env python3
# Kit cell models for netlist simulation

import argparse
import pathlib
import re
import sys

# The platform's behavioural models exist for the RVT flavour only. Every
# ASAP7 flavour shares the same functions, so each model file is copied once
# per flavour with the suffix renamed. The copies are run-time files and are
# never kept with the project.
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models under other flavour names")
    parser.add_argument("--models", required=True, help="folder of the platform's cell models")
    parser.add_argument("--out", required=True, help="folder for the renamed copies")
    parser.add_argument("--flavours", nargs="+", default=["L", "SL"], help="cell name suffixes to write")
    args = parser.parse_args()

    source = pathlib.Path(args.models)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Copy each file once per flavour
    written = []
    modules = 0
    for name in MODEL_FILES:
        path = source / name
        if not path.is_file():
            sys.exit(f"cell models: missing {path}")
        text = path.read_text()
        for flavour in args.flavours:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = out / name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(renamed)
            written.append(target)
            modules += len(re.findall(r"^\s*module\s", renamed, re.M))

    # List them for the simulator
    listing = out / "cells.f"
    listing.write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell models: {len(written)} files, {modules} modules, flavours {' '.join(args.flavours)}, in {out}")


if __name__ == "__main__":
    main()
