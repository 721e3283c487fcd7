#!/usr/bin/env python3
"""Floorplan and scan checks of a placed level"""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys
import tomllib

DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
GROUPS = ["utilization", "macros", "pins", "chains", "spares", "layers"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    """The flow's settings, as 'export NAME = value' lines of its configuration."""
    settings = {}
    text = re.sub(r"\\\n\s*", " ", pathlib.Path(path).read_text())
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size, class and signal pin directions of every LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[:1] == ["PIN"]:
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif name and pin and words[:1] == ["DIRECTION"]:
                masters[name]["pins"][pin]["direction"] = words[1]
            elif name and pin and words[:1] == ["USE"]:
                masters[name]["pins"][pin]["use"] = words[1]
            elif name and pin and words == ["END", pin]:
                pin = None
            elif name and not pin and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and not pin and words[:1] == ["CLASS"]:
                masters[name]["class"] = words[1]
            elif words == ["END", name or ""]:
                name = None
    return masters


def statements(text, section):
    """The ';'-ended statements of one DEF section."""
    match = re.search(rf"^{section}\b.*?;\n(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
    return [s.strip() for s in match.group(1).split(";") if s.strip()] if match else []


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    # Rows
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.MULTILINE):
        x, y, count, _, step, _ = match.groups()
        design["rows"].append((float(x) / scale, float(y) / scale, int(count) * float(step) / scale))

    # Components
    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, re.DOTALL)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][name] = (master, float(x) / scale, float(y) / scale, orientation, status)
        else:
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            design["components"][match.group(1)] = (match.group(2), None, None, None, "UNPLACED")

    # Pins
    design["pins"] = {}
    for statement in statements(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
        }

    # Nets by pin and pins by net
    design["nets"] = {}
    design["pin_net"] = {}
    for statement in statements(text, "NETS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        design["nets"][name] = members
        for member in members:
            design["pin_net"][member] = name

    # Special wire layers
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|\+ LAYER)\s+(M\d|Pad)\b",
                                              "\n".join(statements(text, "SPECIALNETS"))))
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", "\n".join(statements(text, "NETS"))))
    return design


class Checks:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"  {'PASS' if passed else 'FAIL'}  {name:22s} {detail}")
        if not passed:
            self.failures += 1


def utilization(design, masters):
    """Cells, taps and macros over the core, the core being what the rows and macros span."""
    area = 0.0
    xs = []
    ys = []
    for master, x, y, orientation, status in design["components"].values():
        if master not in masters:
            sys.exit(f"check: {master} is in no LEF that was given")
        width, height = masters[master]["size"]
        area += width * height
        if masters[master]["class"] == "BLOCK" and x is not None:
            xs += [x, x + width]
            ys += [y, y + height]
    row_height = max((masters[m]["size"][1] for m, *_ in design["components"].values()
                      if masters[m]["class"] == "CORE"), default=0.0)
    xs += [x for x, _, _ in design["rows"]] + [x + w for x, _, w in design["rows"]]
    ys += [y for _, y, _ in design["rows"]] + [y + row_height for _, y, _ in design["rows"]]
    return area, (min(xs), min(ys), max(xs), max(ys))


def trace_chains(design, masters, chains_in, chains_out, block_length, spare_prefix):
    """Follow each chain from its scan_in port through SI pins, buffers, inverters and
    hardened blocks (block_length flops each) to scan_out. Spare flops are no scan flops."""
    scan_flops = {name for name, (master, *_) in design["components"].items()
                  if master.startswith("SDF") and not is_spare(name, spare_prefix)}
    loads = collections.defaultdict(list)
    for net, members in design["nets"].items():
        loads[net] = members
    chains = []
    for index in sorted(chains_in):
        net = chains_in[index]
        order = []
        seen = set()
        ended = None
        for _ in range(len(scan_flops) + 2):
            frontier = [net]
            found = []
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads[current]:
                    if inst == "PIN":
                        if pin in chains_out.values():
                            found.append(("port", pin))
                        continue
                    master = design["components"].get(inst, ("",))[0]
                    if pin == "SI" and inst in scan_flops:
                        found.append(("flop", inst))
                    elif masters.get(master, {}).get("class") == "BLOCK" and re.match(r"scan_in\[\d+\]$", pin):
                        found.append(("block", (inst, pin.replace("scan_in", "scan_out"))))
                    elif master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                        frontier.append(design["pin_net"].get((inst, "Y")))
            flops = [name for kind, name in found if kind == "flop"]
            blocks = [name for kind, name in found if kind == "block"]
            ports = [name for kind, name in found if kind == "port"]
            if len(flops) + len(blocks) == 1 and not ports:
                if flops:
                    order.append(flops[0])
                    net = design["pin_net"].get((flops[0], "QN"))
                else:
                    order += [f"{blocks[0][0]}/{blocks[0][1]}"] * block_length
                    net = design["pin_net"].get(blocks[0])
                if net is None:
                    break
            else:
                ended = ports[0] if len(ports) == 1 and not flops else None
                break
        chains.append((index, order, ended))
    return chains, scan_flops


def is_spare(name, prefix):
    return bool(prefix) and name.replace("\\", "").startswith(prefix)


def check_spares(checks, design, masters, settings):
    """Hold the spare clusters to the plan: mix, fixed status, tied inputs, open outputs,
    clocks off the tree and the reach from every register to a cluster with a flop."""
    prefix = settings.get("SPARE_PREFIX", "")
    if not prefix:
        checks.report("spare clusters", False, "the flow settings name no SPARE_PREFIX")
        return
    words = settings.get("SPARE_CELLS", "").split()
    planned = dict(zip(words[0::2], words[1::2]))
    tie_low, tie_high = settings.get("SPARE_TIE_CELLS", "").split()
    planned["tie_lo"] = tie_low
    planned["tie_hi"] = tie_high
    high_roles = set(settings.get("SPARE_HIGH_ROLES", "").split())
    reach = float(settings.get("SPARE_REACH", "25"))

    # Group the spares by cluster
    clusters = collections.defaultdict(dict)
    strays = []
    for name, (master, x, y, orientation, status) in design["components"].items():
        if not is_spare(name, prefix):
            continue
        match = re.match(rf"({re.escape(prefix)}c\d+)_(\w+)$", name.replace("\\", ""))
        if not match:
            strays.append(name)
            continue
        clusters[match.group(1)][match.group(2)] = (name, master, x, y, status)

    # Check each cluster's mix and status
    wrong_mix = [c for c, cells in clusters.items()
                 if {role: cell[1] for role, cell in cells.items()} != planned]
    loose = [cell[0] for cells in clusters.values() for cell in cells.values() if cell[4] != "FIXED"]
    cell_count = sum(len(cells) for cells in clusters.values())
    area = sum(masters[cell[1]]["size"][0] * masters[cell[1]]["size"][1]
               for cells in clusters.values() for cell in cells.values())
    checks.report("spare clusters", clusters and not wrong_mix and not strays,
                  f"{len(clusters)} clusters of {len(planned)} cells each, {cell_count} cells, {area:.1f} um2"
                  if clusters and not wrong_mix and not strays else
                  f"{len(clusters)} clusters; mix differs in {len(wrong_mix)} ({' '.join(sorted(wrong_mix)[:3])}), "
                  f"{len(strays)} spares outside a cluster")
    checks.report("spares fixed", clusters and not loose, f"all {cell_count} fixed"
                  if not loose else f"{len(loose)} not fixed, such as {loose[0]}")

    # Check the ties, open outputs and clocks
    untied = []
    driven = []
    for cluster, cells in clusters.items():
        nets = {}
        for role, pin in (("tie_lo", "L"), ("tie_hi", "H")):
            if role in cells:
                nets[role] = design["pin_net"].get((cells[role][0], pin))
        for role, (name, master, *_) in cells.items():
            for pin, info in masters[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = design["pin_net"].get((name, pin))
                if info["direction"] == "OUTPUT":
                    if role not in ("tie_lo", "tie_hi") and net is not None:
                        driven.append(f"{name}/{pin}")
                    continue
                wanted = nets.get("tie_hi" if role in high_roles else "tie_lo")
                if net is None or net != wanted:
                    untied.append(f"{name}/{pin}")
        for role, net in nets.items():
            members = design["nets"].get(net, []) if net else []
            foreign = [m for m in members if m[0] == "PIN" or not is_spare(m[0], prefix)
                       or not m[0].replace("\\", "").startswith(cluster + "_")]
            if net is None or foreign:
                untied.append(f"{cluster} {role} net")
    checks.report("spare inputs tied", clusters and not untied,
                  "every input on its cluster's own tie net, the flops' clock, scan input and enable low"
                  if not untied else f"{len(untied)} pins not so, such as {untied[0]}")
    checks.report("spare outputs open", not driven, "no spare output is connected"
                  if not driven else f"{len(driven)} connected, such as {driven[0]}")

    # Measure the reach from every register to a cluster with a flop
    flop_clusters = []
    for cells in clusters.values():
        if any(cell[1].startswith(("SDF", "DFF")) for cell in cells.values()):
            xs = [cell[2] for cell in cells.values()]
            ys = [cell[3] for cell in cells.values()]
            flop_clusters.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    worst = (0.0, None)
    registers = 0
    for name, (master, x, y, orientation, status) in design["components"].items():
        if is_spare(name, prefix) or x is None or not master.startswith(("SDF", "DFF")):
            continue
        registers += 1
        width, height = masters[master]["size"]
        cx, cy = x + width / 2, y + height / 2
        distance = min((((cx - fx) ** 2 + (cy - fy) ** 2) ** 0.5 for fx, fy in flop_clusters), default=float("inf"))
        if distance > worst[0]:
            worst = (distance, name)
    checks.report("spare reach", registers and worst[0] <= reach,
                  f"{registers} registers, the farthest {worst[0]:.1f} um from a cluster with a flop "
                  f"(at most {reach:.0f}): {worst[1]}")
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--limits", required=True, help="the specification's limits of the level")
    parser.add_argument("--floorplan-def", required=True, help="the design at the start of placement")
    parser.add_argument("--def", dest="placed_def", required=True, help="the placed design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--only", nargs="+", choices=GROUPS, default=GROUPS,
                        help="groups of checks to run, all by default")
    args = parser.parse_args()

    settings = read_settings(args.config)
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    masters = read_lef(args.lef)
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.placed_def)
    checks = Checks()
    print(f"check_floorplan: {args.level}")

    area, core = utilization(floorplan, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization at the start of placement
    if "utilization" in args.only:
        target = float(settings["FLOORPLAN_UTILIZATION"])
        tolerance = float(settings.get("FLOORPLAN_UTILIZATION_TOLERANCE", "2"))
        percent = 100.0 * area / core_area
        spare_area = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1]
                         for n, c in floorplan["components"].items() if is_spare(n, settings.get("SPARE_PREFIX", "")))
        checks.report("utilization", abs(percent - target) <= tolerance,
                      f"{percent:.1f}% at the start of placement ({100.0 * (area - spare_area) / core_area:.1f}% "
                      f"without the spares), target {target:.0f} +- {tolerance:.0f}, "
                      f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
        placed_area, _ = utilization(placed, masters)
        print(f"  ----  {'placed':22s} {100.0 * placed_area / core_area:.1f}% after placement and repair")

    # Check macro orientation, grid and place
    if "macros" in args.only:
        allowed = settings.get("MACRO_ORIENTATIONS", "R0 MY").split()
        site_width = float(settings.get("SITE_WIDTH", "0.054"))
        row_height = float(settings.get("ROW_HEIGHT", "0.27"))
        macros = {n: c for n, c in placed["components"].items() if masters[c[0]]["class"] == "BLOCK"}
        bad = []
        for name, (master, x, y, orientation, status) in macros.items():
            width, height = masters[master]["size"]
            on_grid = abs(((x - core[0]) / site_width) - round((x - core[0]) / site_width)) < 1e-3 \
                and abs(((y - core[1]) / row_height) - round((y - core[1]) / row_height)) < 1e-3
            inside = x >= core[0] - 1e-6 and y >= core[1] - 1e-6 and x + width <= core[2] + 1e-6 and y + height <= core[3] + 1e-6
            if DEF_ORIENTATIONS.get(orientation) not in allowed or not on_grid or not inside or status != "FIXED":
                bad.append(f"{name} {DEF_ORIENTATIONS.get(orientation)} {status} grid={bool(on_grid)} inside={bool(inside)}")
        checks.report("macro orientation", not bad, f"{len(macros)} macros in {' '.join(allowed)}, fixed, on the grid"
                      if not bad else "; ".join(bad[:4]))

        # Check keep-outs and row pieces
        halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
        halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
        least_row = float(settings.get("ROW_MIN_WIDTH", "14"))
        boxes = []
        for master, x, y, orientation, status in macros.values():
            width, height = masters[master]["size"]
            boxes.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
        intruders = []
        for name, (master, x, y, orientation, status) in placed["components"].items():
            if masters[master]["class"] == "BLOCK" or x is None:
                continue
            width, height = masters[master]["size"]
            for box in boxes:
                if x < box[2] - 1e-6 and x + width > box[0] + 1e-6 and y < box[3] - 1e-6 and y + height > box[1] + 1e-6:
                    intruders.append(name)
                    break
        checks.report("keep-outs", not intruders, f"no cell within {halo_x} x {halo_y} um of a macro"
                      if not intruders else f"{len(intruders)} cells in macro halos, such as {intruders[0]}")
        narrow = [(x, y, w) for x, y, w in floorplan["rows"] if w < least_row - 1e-6]
        checks.report("row pieces", not narrow, f"every row piece at least {least_row} um wide"
                      if not narrow else f"{len(narrow)} pieces narrower, such as {narrow[0][2]:.2f} um at ({narrow[0][0]}, {narrow[0][1]})")

    # Pin sides
    if "pins" in args.only:
        sides = settings.get("PIN_SIDES", "S").split()
        die = placed["die"]
        wrong = []
        for name, pin in placed["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["location"] is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = pin["location"]
            edges = {"S": abs(y - die[1]), "N": abs(y - die[3]), "W": abs(x - die[0]), "E": abs(x - die[2])}
            side = min(edges, key=edges.get)
            if side not in sides or edges[side] > 1.0:
                wrong.append(f"{name} on {side}")
        signal_pins = sum(1 for p in placed["pins"].values() if p["use"] not in ("POWER", "GROUND"))
        checks.report("pin sides", not wrong, f"{signal_pins} signal pins on {' '.join(sides)}"
                      if not wrong else f"{len(wrong)} elsewhere, such as {wrong[0]}")

    # Scan chains
    if "chains" in args.only:
        chains_in = {}
        chains_out = {}
        for name in placed["pins"]:
            match = re.match(r"scan_in\\?\[(\d+)\\?\]$", name)
            if match:
                chains_in[int(match.group(1))] = placed["pin_net"].get(("PIN", name))
            match = re.match(r"scan_out\\?\[(\d+)\\?\]$", name)
            if match:
                chains_out[int(match.group(1))] = name
        expected = int(settings.get("SCAN_CHAINS", "4"))
        block_length = int(settings.get("SCAN_BLOCK_CHAIN_LENGTH", "0"))
        chains, scan_flops = trace_chains(placed, masters, chains_in, chains_out, block_length,
                                          settings.get("SPARE_PREFIX", ""))
        lengths = [len(order) for _, order, _ in chains]
        stitched = sum(1 for _, order, _ in chains for name in order if name in scan_flops)
        complete = [ended is not None for _, _, ended in chains]
        checks.report("chain count", len(chains) == expected and all(complete),
                      f"{len(chains)} chains, {sum(complete)} reach their scan_out, {expected} expected")
        spread = 100.0 * (max(lengths) - min(lengths)) / max(max(lengths), 1) if lengths else 100.0
        balance = float(settings.get("SCAN_BALANCE", "10"))
        checks.report("chain lengths", lengths and spread <= balance and stitched == len(scan_flops),
                      f"lengths {' '.join(map(str, lengths))} ({spread:.1f}% apart, at most {balance:.0f}), "
                      f"{stitched} of {len(scan_flops)} scan flops")
        pattern = settings.get("SCAN_NO_END_PATTERN", "")
        bad_ends = [order[-1] for _, order, _ in chains if order and pattern and fnmatch.fnmatch(order[-1].replace("\\", ""), pattern)]
        checks.report("chain ends", not bad_ends, "no chain ends on a synchronizer's first stage"
                      if not bad_ends else f"{' '.join(bad_ends)}")

    # Spare clusters
    if "spares" in args.only:
        check_spares(checks, placed, masters, settings)

    # Routing layers against the specification's limits
    if "layers" in args.only:
        routing = limits.get("routing", {})
        top_layer = routing.get("top_layer")
        top_supply = routing.get("top_supply_layer")
        flow_top = settings.get("MAX_ROUTING_LAYER")
        rank = LAYER_ORDER.index
        pin_layers = {p["layer"] for p in placed["pins"].values() if p["use"] not in ("POWER", "GROUND") and p["layer"]}
        supply_pin_layers = {p["layer"] for p in placed["pins"].values() if p["use"] in ("POWER", "GROUND") and p["layer"]}
        layers_ok = (top_layer is not None and flow_top is not None and rank(flow_top) <= rank(top_layer)
                     and all(rank(l) <= rank(top_layer) for l in pin_layers | placed["signal_layers"])
                     and all(rank(l) <= rank(top_supply) for l in placed["special_layers"] | supply_pin_layers))
        checks.report("routing layers", layers_ok,
                      f"signals up to {flow_top} (limit {top_layer}), pins on {' '.join(sorted(pin_layers))}, "
                      f"supplies up to {max(placed['special_layers'] | supply_pin_layers, key=rank, default='none')} "
                      f"(limit {top_supply})")

    if checks.failures:
        print(f"check_floorplan: {args.level}: {checks.failures} of the checks failed", flush=True)
        sys.exit(1)
    print(f"check_floorplan: {args.level}: all checks passed")


if __name__ == "__main__":
    main()
