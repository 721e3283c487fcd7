#!/usr/bin/env python3
"""Equivalence job of one level"""

import argparse
import collections
import os
import pathlib
import re
import sys

# Kinds of reference findings that only name things
NAMING_FINDINGS = {"wire", "memory", "module", "file", "box"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def real(path):
    """Resolve links, because eqcheck refuses a path through one."""
    resolved = pathlib.Path(os.path.realpath(path))
    if not resolved.exists():
        sys.exit(f"equivalence job: {path} does not exist")
    return resolved


def without_ports(text, top, ports):
    """Take outputs off the module header and keep them as plain wires."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equivalence job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equivalence job: the netlist has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"equivalence job: no output declaration of {port} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder that eqcheck runs in")
    parser.add_argument("--reference", required=True, help="reference from gatesyn ref, below --work")
    parser.add_argument("--layout", required=True, help="netlist written from the layout, below --work")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[], help="NAME=VALUE inputs held")
    parser.add_argument("--remove-ports", nargs="*", default=[], help="outputs taken off the netlist's copy")
    parser.add_argument("--control-rule", choices=["on", "off"], default="on")
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--budget", type=int, default=600, help="wall time in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = real(args.work)
    reference = real(work / args.reference)
    layout = real(work / args.layout)
    inputs = layout.parent
    if inputs == work or work not in inputs.parents:
        sys.exit("equivalence job: the inputs must lie in a folder below the working folder")

    # Report what the reference findings hold beyond names
    findings = reference.with_name("findings.txt")
    if findings.is_file():
        kinds = collections.Counter(line.split()[0] for line in findings.read_text().splitlines() if line.strip())
        notable = {kind: count for kind, count in kinds.items() if kind not in NAMING_FINDINGS}
        if "stop" in notable:
            sys.exit(f"equivalence job: the reference was not written ({findings})")
        summary = ", ".join(f"{kind} {count}" for kind, count in sorted(notable.items())) or "none"
        print(f"equivalence job: {args.top} reference findings beyond names: {summary}")

    # Copy the netlist without the removed outputs
    compared = inputs / "compared.v"
    text = layout.read_text()
    if args.remove_ports:
        text = without_ports(text, args.top, args.remove_ports)
        print(f"equivalence job: {' '.join(args.remove_ports)} taken off the netlist's copy")
    compared.write_text(text)

    # Check the held inputs
    constants = []
    for item in args.constants:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"equivalence job: constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")
    if len(args.clocks) > 1 and args.control_rule == "on":
        sys.exit("equivalence job: several clocks need the control rule off")

    # Write the job
    boxes = reference.with_name(reference.name + ".boxes")
    lines = [
        "input_paths:",
        f"  - {quoted([reference.relative_to(work), boxes.relative_to(work)])}",
        f"  - {quoted([compared.relative_to(work), boxes.relative_to(work)])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(real(lib) for lib in args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
    ]
    if args.control_rule == "off":
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    if args.hints:
        lines.append(f"hints: {quoted(real(hint) for hint in args.hints)}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    job = work / "job.yaml"
    job.write_text("\n".join(lines) + "\n")
    held = ", ".join(args.constants) or "none"
    print(f"equivalence job: wrote {job} (clocks {' '.join(args.clocks)}, held {held}, budget {args.budget} s)")


if __name__ == "__main__":
    main()
