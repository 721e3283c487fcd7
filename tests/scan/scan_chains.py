#!/usr/bin/env python3
# Scan chain trace of a layout netlist

import argparse
import collections
import os
import re
import sys

# Cell classes on a chain. A scan flop takes SI and drives QN, so every flop
# on a chain inverts the bit that it passes on.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
GATE = re.compile(r"^(AND|OR|NAND|NOR)\d+x\w+_ASAP7_75t_\w+$")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

Instance = collections.namedtuple("Instance", "master name pins")


def parse_netlist(path):
    """Read a flat structural netlist as written by the layout tool."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                ports[port.strip()] = (direction, width)
        instances = []
        statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
        for master, inst, connections in statement.findall(body):
            if master in ("input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections):
                pins[pin] = split_expression(expression)
            instances.append(Instance(master, inst, pins))
        modules[name] = (ports, instances)
    return modules


def split_expression(expression):
    """Nets of a pin connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def bit_pins(instance):
    """Map pin[bit] names to nets, using the declared order of bus pins."""
    pins = {}
    for pin, nets in instance.pins.items():
        if len(nets) == 1:
            pins[pin] = nets[0]
        for index, net in enumerate(nets):
            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
    return pins


class Design:
    def __init__(self, instances, constants, blocks):
        self.constants = constants
        self.blocks = blocks
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for instance in instances:
            if instance.master in blocks:
                for pin, net in bit_pins(instance).items():
                    if pin.startswith("scan_in["):
                        self.loads[net].append((instance, pin))
                    if pin.startswith("scan_out["):
                        self.drivers[net] = (instance, pin)
                continue
            for pin, nets in instance.pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def constant(self, net, depth=0):
        """Shift-mode value of a net, through buffers and inverters, or None."""
        if net in self.constants:
            return self.constants[net]
        if re.fullmatch(r"1'b[01]", net):
            return int(net[-1])
        if depth > 20 or net not in self.drivers:
            return None
        instance, pin = self.drivers[net]
        master = instance.master.split("_ASAP7")[0]
        if master in TIE:
            return TIE[master]
        if BUFFER.match(instance.master):
            return self.constant(instance.pins["A"][0], depth + 1)
        if INVERTER.match(instance.master):
            value = self.constant(instance.pins["A"][0], depth + 1)
            return None if value is None else 1 - value
        return None

    def passes(self, instance, pin):
        """Output net and inversion of a gate that passes pin through, or None."""
        if BUFFER.match(instance.master) and pin == "A":
            return instance.pins["Y"][0], 0
        if INVERTER.match(instance.master) and pin == "A":
            return instance.pins["Y"][0], 1
        kind = GATE.match(instance.master)
        if kind:
            gate = kind.group(1)
            enabling = 1 if gate in ("AND", "NAND") else 0
            for other, nets in instance.pins.items():
                if other in ("Y", pin):
                    continue
                if self.constant(nets[0]) != enabling:
                    return None
            return instance.pins["Y"][0], 1 if gate in ("NAND", "NOR") else 0
        return None

    def next_stop(self, net):
        """Follow a net through buffers and enabled gates to the next chain element."""
        stops = []
        seen = {net: 0}
        queue = collections.deque([net])
        while queue:
            current = queue.popleft()
            parity = seen[current]
            if re.fullmatch(r"scan_out\[\d+\]", current):
                stops.append(("port", current, None, parity))
            for instance, pin in self.loads.get(current, []):
                if SCAN_FLOP.match(instance.master) and pin == "SI":
                    stops.append(("flop", instance, pin, parity))
                    continue
                if instance.master in self.blocks and pin.startswith("scan_in["):
                    stops.append(("block", instance, pin, parity))
                    continue
                passed = self.passes(instance, pin)
                if passed is None:
                    continue
                output, inversion = passed
                if output in seen:
                    if seen[output] != parity ^ inversion:
                        raise ChainError(f"net {output} reached with both polarities")
                    continue
                seen[output] = parity ^ inversion
                queue.append(output)
        return stops


class ChainError(Exception):
    pass


def trace(design, index):
    """Length and inversion count of chain index, from scan_in to scan_out."""
    net = f"scan_in[{index}]"
    flops = 0
    inversions = 0
    through = []
    members = set()
    while True:
        stops = design.next_stop(net)
        if len(stops) != 1:
            names = ", ".join(stop[1] if stop[0] == "port" else stop[1].name for stop in stops) or "nothing"
            raise ChainError(f"chain {index}: after {flops} flops, net {net} reaches {names}")
        kind, element, pin, parity = stops[0]
        inversions += parity
        if kind == "port":
            if element != f"scan_out[{index}]":
                raise ChainError(f"chain {index}: ends at {element}")
            return flops, inversions, through, members
        if kind == "flop":
            if element.name in members:
                raise ChainError(f"chain {index}: loops at {element.name}")
            members.add(element.name)
            flops += 1
            inversions += 1
            net = element.pins["QN"][0]
            continue
        # a hardened block's chain, counted at its own level
        block_chain = int(pin[len("scan_in["):-1])
        length, inverted = design.blocks[element.master][block_chain]
        flops += length
        inversions += inverted
        instance_name = element.name.lstrip("\\")
        through.append(f"{instance_name}:{block_chain}")
        net = bit_pins(element)[f"scan_out[{block_chain}]"]


def read_block_table(path):
    """Chain table of a hardened block, as this script writes it."""
    chains = {}
    for line in open(path):
        match = re.match(r"^\s*chain\s+(\d+)\s+length\s+(\d+)\s+inversions\s+(\d+)", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if not chains:
        sys.exit(f"scan chains: no chain lines in {path}")
    return chains


def spare_prefix(path):
    """SPARE_PREFIX of the level's flow settings."""
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    match = re.search(r"^\s*(?:export\s+)?SPARE_PREFIX\s*\??=\s*(\S+)\s*$", text, re.MULTILINE)
    if not match:
        sys.exit(f"scan chains: {path} sets no SPARE_PREFIX")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a layout netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in shift mode")
    parser.add_argument("--block", nargs="*", default=[], help="MODULE=TABLE of a hardened block's chains")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--include", required=True, help="testbench include to write")
    parser.add_argument("--config", required=True, help="the level's flow settings, which name SPARE_PREFIX")
    args = parser.parse_args()

    # Remove the last run's outputs, so that a failed trace leaves none
    for path in (args.table, args.include):
        if os.path.exists(path):
            os.remove(path)

    # Read the netlist and the blocks' own tables
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan chains: no module {args.top} in {args.netlist}")
    ports, instances = modules[args.top]
    blocks = {}
    for entry in args.block:
        module, table = entry.split("=", 1)
        blocks[module] = read_block_table(table)
    constants = {}
    for entry in args.hold:
        port, value = entry.split("=", 1)
        constants[port] = int(value)
    design = Design(instances, constants, blocks)

    # Count the chain ports
    if "scan_in" not in ports or "scan_out" not in ports:
        sys.exit(f"scan chains: {args.top} has no scan_in and scan_out ports")
    width = re.match(r"\[(\d+):(\d+)\]", ports["scan_in"][1] or "[0:0]")
    chain_count = int(width.group(1)) - int(width.group(2)) + 1
    print(f"scan chains: {args.top}, {len(instances)} instances, {chain_count} chains")

    # Trace every chain
    results = []
    failed = False
    on_chains = set()
    for index in range(chain_count):
        try:
            flops, inversions, through, members = trace(design, index)
        except ChainError as error:
            print(f"scan chains: FAIL {error}")
            failed = True
            continue
        on_chains |= members
        results.append((index, flops, inversions, through))
        via = f" through {', '.join(through)}" if through else ""
        print(f"scan chains: chain {index:2d} has {flops} flops and {inversions} inversions{via}")

    # Every scan flop but the spares must sit on a chain
    prefix = spare_prefix(args.config)
    scan_flops = {instance.name for instance in instances if SCAN_FLOP.match(instance.master)}
    spares = {name for name in scan_flops if name.startswith(prefix)}
    on_spares = spares & on_chains
    if on_spares:
        print(f"scan chains: FAIL {len(on_spares)} spare flops on a chain, such as {sorted(on_spares)[0]}")
        failed = True
    off_chain = scan_flops - spares - on_chains
    print(f"scan chains: {len(scan_flops)} scan flops in the netlist, {len(spares)} of them spares, "
          f"{len(on_chains)} on the traced chains")
    if off_chain and not failed:
        print(f"scan chains: FAIL {len(off_chain)} scan flops on no chain, such as {sorted(off_chain)[0]}")
        failed = True
    if failed:
        sys.exit(1)

    # Write the table and the testbench include
    with open(args.table, "w") as table:
        for index, flops, inversions, through in results:
            table.write(f"chain {index} length {flops} inversions {inversions}\n")
    lengths = ", ".join(str(flops) for _, flops, _, _ in results)
    inverted = ", ".join(str(inversions % 2) for _, _, inversions, _ in results)
    with open(args.include, "w") as include:
        include.write(f"localparam int CHAINS = {chain_count};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverted}}};\n")
    print(f"scan chains: wrote {args.table} and {args.include}")


if __name__ == "__main__":
    main()
