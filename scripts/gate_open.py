#!/usr/bin/env python3
"""Open fraction of each clock gate on a root clock, ahead of any other gate, by power state, from net activity."""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown  # noqa: E402
import saif_pins  # noqa: E402

TOGGLES = re.compile(r"\(TC\s+(\d+)\)")
GATE_CELL = "sg13g2_slgcp_1"
CHAIN_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")


class ActivityError(Exception):
    pass


def liberty_pins(paths):
    """Output pins of each cell and the flop cells, from Liberty files."""
    outputs = collections.defaultdict(set)
    flops = set()
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if cell and re.match(r"\s*ff\s*\(", line):
                flops.add(cell)
            if cell and pin and re.match(r'\s*direction\s*:\s*"?output', line):
                outputs[cell].add(pin)
    if not outputs:
        raise ActivityError("no output pins in the Liberty files")
    return outputs, flops


def unit_of(name):
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else "(top)"


def toggles(fields, net, path):
    match = TOGGLES.search(fields)
    if match is None:
        raise ActivityError(f"{path}: no toggle count for net {net}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the layout that the activity was taken on")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--root", required=True, help="root clock port")
    parser.add_argument("--gate", help="a region gate, left out with what it clocks")
    parser.add_argument("--state", nargs=2, action="append", metavar=("NAME", "SAIF"), required=True,
                        help="a power state and its net activity")
    parser.add_argument("--scope", default="txdfe_tb/dut")
    args = parser.parse_args()

    try:
        outputs, flop_cells = liberty_pins(args.liberty)
        cells, ports = power_breakdown.read_netlist(args.netlist)
    except (OSError, ActivityError, power_breakdown.BreakdownError) as error:
        sys.exit(f"GATE OPEN FAIL: {error}")
    instances = {name: (cell, {pin: [net] for pin, net in pins.items()}) for name, (cell, pins) in cells.items()}
    if args.gate and args.gate not in instances:
        sys.exit(f"GATE OPEN FAIL: no instance {args.gate}")

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    # Clock source of a clock pin's net through buffers and inverters
    def source(net):
        while net not in ports:
            if net not in driver:
                raise ActivityError(f"clock net {net} has no driver")
            name, pin = driver[net]
            cell = instances[name][0]
            if cell == GATE_CELL:
                return name, net
            if CHAIN_CELL.match(cell):
                net = instances[name][1]["A"][0]
                continue
            raise ActivityError(f"clock net {net} comes from {name} ({cell})")
        return net, net

    # Sinks below a gate's output, through buffers
    def sinks(net):
        flops = gates = 0
        stack = [net]
        while stack:
            for name, pin in loads[stack.pop()]:
                cell, pins = instances[name]
                if CHAIN_CELL.match(cell):
                    stack.extend(n for p, nets in pins.items() if p in outputs.get(cell, ()) for n in nets)
                elif cell == GATE_CELL and pin == "CLK":
                    gates += 1
                elif cell in flop_cells and pin == "CLK":
                    flops += 1
        return flops, gates

    branch_gates = {}
    try:
        for name, (cell, pins) in sorted(instances.items()):
            if cell != GATE_CELL or name == args.gate:
                continue
            above, _ = source(pins["CLK"][0])
            if above == args.root:
                branch_gates[name] = pins["GCLK"][0]
        root_net = None
        activity = {}
        for state, path in args.state:
            nets, _, _ = saif_pins.read_nets(path, args.scope)
            if args.root not in nets:
                raise ActivityError(f"{path}: no net {args.root}")
            clock = toggles(nets[args.root], args.root, path)
            if clock == 0:
                raise ActivityError(f"{path}: {args.root} does not toggle")
            activity[state] = {}
            for name, net in branch_gates.items():
                if net not in nets:
                    raise ActivityError(f"{path}: no net {net} of gate {name}")
                activity[state][name] = toggles(nets[net], net, path) / clock
    except (OSError, ActivityError, saif_pins.SaifError) as error:
        sys.exit(f"GATE OPEN FAIL: {error}")
    if not branch_gates:
        sys.exit(f"GATE OPEN FAIL: no clock gate on {args.root}")

    states = [state for state, _ in args.state]
    print("Gate".ljust(44) + "Flops  Gates  " + "  ".join(f"{s:>8}" for s in states))
    for name in sorted(branch_gates, key=lambda n: (unit_of(n), n)):
        flops, gates = sinks(branch_gates[name])
        print(f"{name:44s}{flops:5d}  {gates:5d}  " + "  ".join(f"{activity[s][name]:8.4f}" for s in states))
    return 0


if __name__ == "__main__":
    sys.exit(main())
