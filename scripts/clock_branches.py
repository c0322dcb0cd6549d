#!/usr/bin/env python3
"""Clock sinks of a flat netlist by branch of a root clock: ahead of a region gate or below it."""
import argparse
import collections
import re
import sys
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
# clock pins by cell name pattern
CLOCK_PINS = {"GATE": ("CLK",), "FLOP": ("CLK",), "MACRO": ("A_CLK",)}


class NetlistError(Exception):
    pass


def liberty_pins(paths):
    """Output pins and flop cells from Liberty files."""
    outputs = collections.defaultdict(set)
    flops = set()
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if cell and re.match(r"\s*ff\s*\(", line):
                flops.add(cell)
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    if not outputs:
        raise NetlistError("no output pins in the Liberty files")
    return outputs, flops


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for part in re.findall(r"\\\S+\s*(?:\[\d+\])?|[\w$.]+(?:\[\d+\])?|1'b[01]", text):
        nets.append(part.strip().lstrip("\\").replace(" ", ""))
    return nets


def read_netlist(path):
    """Instances of the top module: name -> (cell, {pin: [nets]})."""
    text = Path(path).read_text()
    instances = {}
    pattern = re.compile(r"^  (\w+) \\?(\S+)\s+\((.*?)\n  \);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\((.*?)\)(?:,\s*$|\s*$)", body, re.M):
            pins[pin] = split_nets(nets)
        instances[name] = (cell, pins)
    if not instances:
        raise NetlistError("no instances in %s" % path)
    ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", text, re.M))
    return instances, ports


def unit_of(name):
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--root", required=True, help="root clock port")
    parser.add_argument("--gate", required=True, help="instance of the region gate")
    parser.add_argument("--loads", action="append", default=[],
                        help="unit whose flops on the root are listed with the registers they reach")
    args = parser.parse_args()

    try:
        outputs, flop_cells = liberty_pins(args.liberty)
        instances, ports = read_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        sys.exit("clock_branches: %s" % error)
    if args.gate not in instances:
        sys.exit("clock_branches: no instance %s" % args.gate)

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def branch(net):
        """Root port and the gates between it and a clock pin, nearest first."""
        gates = []
        while net not in ports:
            if net not in driver:
                raise NetlistError("clock net %s has no driver" % net)
            name, pin = driver[net]
            cell = instances[name][0]
            if cell == GATE_CELL and pin == "GCLK":
                gates.append(name)
                net = instances[name][1]["CLK"][0]
            elif re.match(r"sg13g2_buf_", cell):
                net = instances[name][1]["A"][0]
            else:
                raise NetlistError("clock net %s comes from %s (%s)" % (net, name, cell))
        return net, gates

    # An inferred gate has no unit in its name; it takes the unit of the flops
    # that it clocks.
    owner = {}
    for name, (cell, pins) in instances.items():
        if cell in flop_cells and pins["CLK"][0] in driver:
            source = driver[pins["CLK"][0]][0]
            if instances[source][0] == GATE_CELL:
                owner.setdefault(source, collections.Counter())[unit_of(name)] += 1

    def unit_or_owner(name):
        unit = unit_of(name)
        if unit == "(top)" and name in owner:
            unit = owner[name].most_common(1)[0][0]
        return unit

    # every clock sink by branch
    table = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    root_flops = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell in flop_cells:
            kind, pin = "flops", "CLK"
        elif cell == GATE_CELL:
            kind, pin = "clock gates", "CLK"
        elif cell.startswith("RM_"):
            kind, pin = "SRAM macros", "A_CLK"
        else:
            continue
        try:
            port, gates = branch(pins[pin][0])
        except NetlistError as error:
            sys.exit("clock_branches: %s" % error)
        if port != args.root:
            where = port
        elif args.gate in gates:
            where = "below the region gate"
        elif name == args.gate:
            where = "the region gate"
        else:
            where = "ahead of the region gate"
        direct = "directly" if not [g for g in gates if g != args.gate] else "behind another gate"
        if where == "the region gate":
            direct = "directly"
        table[(where, kind, direct)] += 1
        units[(where, kind, direct)][unit_or_owner(name)] += 1
        if where == "ahead of the region gate" and kind == "flops" and unit_of(name) in args.loads:
            root_flops[unit_of(name)].append(name)

    print("%-26s %-12s %-20s %6s" % ("Branch", "Sinks", "Clock", "Count"))
    for key in sorted(table):
        print("%-26s %-12s %-20s %6d" % (*key, table[key]))
    print()
    for key in sorted(units):
        print("%s, %s %s: %s" % (*key, ", ".join("%s %d" % item for item in sorted(units[key].items()))))

    # registers that each listed root flop reaches through logic
    for unit, names in sorted(root_flops.items()):
        print()
        print("%s flops ahead of the region gate: %d" % (unit, len(names)))
        for name in sorted(names):
            cell, pins = instances[name]
            reached = collections.Counter()
            cells = 0
            seen = set()
            nets = [n for pin, ns in pins.items() if pin in outputs[cell] for n in ns]
            while nets:
                net = nets.pop()
                for load, pin in loads.get(net, ()):
                    if load in seen:
                        continue
                    load_cell = instances[load][0]
                    if load_cell in flop_cells or load_cell == GATE_CELL or load_cell.startswith("RM_"):
                        reached[re.sub(r"(\[\d+\])?\$.*$", "", load) if load_cell in flop_cells else
                                "%s gate" % unit_or_owner(load)] += 1
                        continue
                    seen.add(load)
                    cells += 1
                    nets.extend(n for p, ns in instances[load][1].items() if p in outputs[load_cell] for n in ns)
            direct = sorted({load for net in (n for p, ns in pins.items() if p in outputs[cell] for n in ns)
                             for load, _ in loads.get(net, ())})
            print("  %s: %d loads, %d logic cells up to the next registers, which are %s" % (
                name, len(direct), cells, ", ".join("%s (%d)" % item for item in sorted(reached.items()))))


if __name__ == "__main__":
    main()
