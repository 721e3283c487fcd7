#!/usr/bin/env python3
"""Floorplan of scupper_ctu"""

import argparse
import json
import math
import pathlib
import sys

from openroad import Design, Tech

# Outline, band and pin settings, in um
CHANNEL_MAX = 12.0
CROSSING_WIRES = 1024
CROSSING_SHARE = 0.4
CORE_INSET = 1.08
MACRO_GAP_TOP = 8.0
BITMAP_GAP = 20.0
MACRO_MARGIN = 4.0
APB_ROOM = 8.0
JUNCTION_WIDTH = 40.0
PIN_STRIP = 12.0
PIN_LENGTH = 0.24

# Pin order of the row and column streams on the south edge, west to east
STREAM_ORDER = ["data", "slot_valid", "tag", "last", "valid", "ready"]

# APB and test pins on the west edge, south to north
WEST_ORDER = ["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
              "apb_prdata", "apb_pready", "apb_pslverr", "scan_clk", "test_mode", "scan_en", "scan_in", "scan_out"]


def lcm(*values, unit=0.001):
    """Least common multiple of grid pitches given in um."""
    steps = [round(value / unit) for value in values]
    result = 1
    for step in steps:
        result = result * step // math.gcd(result, step)
    return result * unit


def snap(value, grid, offset=0.0, down=True):
    steps = (value - offset) / grid
    steps = math.floor(steps + 1e-9) if down else math.ceil(steps - 1e-9)
    return round(offset + steps * grid, 4)


def bus_bits(ports, name):
    """Bits of one port, lowest index first."""
    if name in ports:
        return [name]
    bits = [port for port in ports if port.startswith(name + "[")]
    if not bits:
        sys.exit(f"floorplan: no port {name}")
    return sorted(bits, key=lambda bit: int(bit[len(name) + 1:-1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="scupper_ctu")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--slice", default="ctu_slice", help="master of the hardened slice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the netlist with its views
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(args.netlist)
    design.link(args.top)
    block = design.getBlock()
    technology = block.getTech()
    dbu = technology.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    # Find the slices and the band's macros by their masters
    by_master = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            by_master.setdefault(master.getName(), []).append(inst)
    slices = sorted(by_master.get(args.slice, []), key=lambda inst: inst.getName())
    bitmaps = sorted(by_master.get("fakeregfile_128x64", []), key=lambda inst: inst.getName())
    schemas = by_master.get("fakeram_256x64", [])
    if len(slices) != 4 or len(bitmaps) != 2 or len(schemas) != 1:
        sys.exit(f"floorplan: found {len(slices)} slices, {len(bitmaps)} bitmap macros and "
                 f"{len(schemas)} schema stores, expected 4, 2 and 1")
    schema = schemas[0]
    slice_master = slices[0].getMaster()
    slice_width, slice_height = um(slice_master.getWidth()), um(slice_master.getHeight())
    print(f"floorplan: slices {' '.join(inst.getName() for inst in slices)} "
          f"of {slice_width:.3f} x {slice_height:.3f} um")

    # Grids
    # Blocks step on the common grid of every track that meets their pins, so
    # that each copy's pins land on the top's tracks. The die steps on the
    # common grid of rows and horizontal tracks, twice over in x for 2:1.
    row_height, site_width = 0.27, 0.054
    pitch = {name: um(technology.findLayer(name).getPitch()) for name in ("M3", "M4", "M5", "M6")}
    x_grid = lcm(pitch["M3"], pitch["M5"])
    y_grid = lcm(pitch["M4"], pitch["M6"])
    height_grid = lcm(row_height, y_grid)

    # Slice row with the widest channel under the limit
    slice_pitch = snap(slice_width + CHANNEL_MAX, x_grid)
    channel = slice_pitch - slice_width
    row_width = 4 * slice_width + 3 * channel

    # Band for the crossing wires on M4 and M6, 40% of their tracks at most,
    # since the band's own nets took the rest at global routing
    tracks_per_um = 1 / pitch["M4"] + 1 / pitch["M6"]
    band_needed = CROSSING_WIRES / (CROSSING_SHARE * tracks_per_um)

    # Outline: 2:1, wide enough for the slice row and tall enough for the band
    height = max(row_width / 2 + CORE_INSET + 1.0,
                 slice_height + band_needed + 2 * CORE_INSET + 1.0)
    height = snap(height, height_grid, down=False)
    width = 2 * height
    core = (CORE_INSET, CORE_INSET, width - CORE_INSET, height - CORE_INSET)
    slice_y = snap(core[3] - slice_height, y_grid)
    band_top = slice_y
    slice_x0 = snap((width - row_width) / 2, x_grid)
    print(f"floorplan: die {width:.3f} x {height:.3f} um, core {core[0]} {core[1]} {core[2]:.3f} {core[3]:.3f}")
    print(f"floorplan: channels {channel:.3f} um, slice pitch {slice_pitch:.3f} um, "
          f"band {band_top - core[1]:.3f} um for {band_needed:.1f} um of crossing wires")

    # Ports by edge
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    south = []
    for stream in ("in", "out"):
        for field in STREAM_ORDER:
            south += bus_bits(ports, f"{stream}_{field}")
        if stream == "in":
            south += ["clk", "rst_n"]
    west = [bit for name in WEST_ORDER for bit in bus_bits(ports, name)]
    strays = sorted(set(ports) - set(south) - set(west))
    if strays:
        sys.exit(f"floorplan: ports on no edge: {' '.join(strays)}")

    # South pins: one pitch of whole M5 tracks, centred on the die
    m5_offset = pitch["M5"] / 4
    pin_pitch = snap((core[2] - core[0]) / (len(south) - 1), pitch["M5"])
    span = pin_pitch * (len(south) - 1)
    south_x0 = snap((width - span) / 2, pitch["M5"], m5_offset)
    south_x = {name: round(south_x0 + index * pin_pitch, 4) for index, name in enumerate(south)}
    print(f"floorplan: {len(south)} south pins at a pitch of {pin_pitch:.3f} um "
          f"({round(pin_pitch / pitch['M5'])} M5 tracks), x {south_x0:.3f} to {south_x0 + span:.3f}")

    # West pins along the band on M6, which passes over the schema store
    m6_offset = pitch["M6"] / 4
    west_pitch = snap((band_top - core[1] - 2.0) / (len(west) - 1), pitch["M6"])
    west_y0 = snap(core[1] + 1.0, pitch["M6"], m6_offset)
    print(f"floorplan: {len(west)} west pins at a pitch of {west_pitch:.3f} um on M6, "
          f"y {west_y0:.3f} to {west_y0 + west_pitch * (len(west) - 1):.3f}")

    # Band macros
    # The schema store stands against the west core edge with its pins facing
    # east. The bitmap store's two macros face each other across the channel
    # that holds their reader and writer, beside the header bits
    # (in_data[63:0]) and west of the corridor that slice 0's outputs take
    # east to their pins, where they would close the horizontal tracks of
    # M2 to M4. The transposer is left to the placer, since a fence over the
    # header pins packed its crossbar too tightly to route.
    band_middle = (core[1] + band_top) / 2
    def macro_size(inst):
        master = inst.getMaster()
        return um(master.getWidth()), um(master.getHeight())
    schema_width, schema_height = macro_size(schema)
    bitmap_width, bitmap_height = macro_size(bitmaps[0])
    if band_middle + schema_height / 2 > band_top - MACRO_GAP_TOP:
        sys.exit("floorplan: the schema store does not fit the band")
    places = [(schema, core[0], snap(band_middle - schema_height / 2, y_grid), "MY")]
    output_pins = [um(mpin.getBBox().xMin()) for mterm in slice_master.getMTerms()
                   if mterm.getName().startswith("out_") and mterm.getIoType() == "OUTPUT"
                   for mpin in mterm.getMPins()]
    corridor = slice_x0 + min(output_pins)
    pair_width = 2 * bitmap_width + BITMAP_GAP
    bitmap_x = snap(corridor - MACRO_MARGIN - pair_width, x_grid)
    if bitmap_x < core[0] + schema_width + APB_ROOM:
        sys.exit("floorplan: the bitmap store does not fit west of slice 0's outputs")
    print(f"floorplan: slice 0's outputs start at x {corridor:.3f}, the bitmap store ends at "
          f"{bitmap_x + pair_width:.3f}")
    bitmap_y = snap(band_middle - bitmap_height / 2, y_grid)
    places.append((bitmaps[0], bitmap_x, bitmap_y, "MY"))
    # The banks' pins stand on M4 along one edge, 0.144 um apart. On the
    # grid, the unmirrored bank's edge falls on an M5 track, so every pin
    # offered the router the same M5 column, and detailed routing left some
    # 380 violations there. Half an M5 pitch off it, its pins are reached
    # along M4 as the mirrored bank's are.
    bitmap_east_x = snap(bitmap_x + bitmap_width + BITMAP_GAP, x_grid) + pitch["M5"] / 2
    places.append((bitmaps[1], round(bitmap_east_x, 4), bitmap_y, "R0"))
    for index, inst in enumerate(slices):
        places.append((inst, round(slice_x0 + index * slice_pitch, 4), slice_y, "R0"))

    # Junction of the two streams
    # Every wire from slices 0 and 1 to their output pins and from the input
    # pins to slices 2 and 3 runs east past the clock pin. A soft blockage
    # keeps the placer's wide blocks out of that column above the pin
    # registers, so that its horizontal tracks stay for the crossing wires.
    junction = (south_x["clk"] + south_x["rst_n"]) / 2
    junction_box = (snap(junction - JUNCTION_WIDTH / 2, site_width, core[0]),
                    snap(core[1] + PIN_STRIP, row_height, core[1]),
                    snap(junction + JUNCTION_WIDTH / 2, site_width, core[0]), band_top)
    print(f"floorplan: junction blockage {junction_box[0]:.3f} {junction_box[1]:.3f} "
          f"{junction_box[2]:.3f} {junction_box[3]:.3f}")

    # Write the outline for the flow's variables
    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    # Write the macro placement
    lines = ["# Macro placement of scupper_ctu", ""]
    for inst, x, y, orientation in places:
        lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientation}")
    def dbu_words(values):
        return " ".join(f"[expr {{round({value:.3f} * $dbu)}}]" for value in values)
    lines += ["", "set block [ord::get_db_block]", "set dbu [[$block getTech] getDbUnitsPerMicron]",
              "", "# Drop the rows above the band",
              "# Only the band holds the top's cells. Rows in the channels and beside",
              "# the slices would be too short for taps.",
              f"set band_top {dbu_words([band_top])}",
              "set dropped 0",
              "foreach row [$block getRows] {",
              "  if {[[$row getBBox] yMax] > $band_top} {",
              "    odb::dbRow_destroy $row",
              "    incr dropped",
              "  }",
              "}",
              "utl::info FLW 920 \"floorplan: dropped $dropped rows above the band\"", "",
              "# Keep the junction of the streams for the crossing wires",
              f"set blockage [odb::dbBlockage_create $block {dbu_words(junction_box)}]",
              "$blockage setSoft", ""]
    (out / "macros.tcl").write_text("\n".join(lines))

    # Write the pin placement
    lines = ["# Pin placement of scupper_ctu", "", "# Row and column streams on the south edge"]
    for name in south:
        lines.append(f"place_pin -pin_name {{{name}}} -layer M5 -location {{{south_x[name]:.3f} 0}} "
                     f"-pin_size {{0.024 {PIN_LENGTH}}} -force_to_die_boundary")
    lines += ["", "# APB and test on the west edge"]
    for index, name in enumerate(west):
        y = west_y0 + index * west_pitch
        lines.append(f"place_pin -pin_name {{{name}}} -layer M6 -location {{0 {y:.3f}}} "
                     f"-pin_size {{{PIN_LENGTH} 0.032}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    # Summary for reports
    summary = {
        "die": [width, height], "core": list(core), "band_top": band_top, "channel": channel,
        "slice_pitch": slice_pitch, "slice_size": [slice_width, slice_height],
        "south_pins": len(south), "south_pitch": pin_pitch, "south_x": [south_x0, south_x0 + span],
        "west_pins": len(west), "west_pitch": west_pitch,
        "junction_blockage": list(junction_box),
        "macros": {inst.getName(): [x, y, orientation] for inst, x, y, orientation in places},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: wrote {out}/outline.mk, macros.tcl, pins.tcl")


if __name__ == "__main__":
    main()
