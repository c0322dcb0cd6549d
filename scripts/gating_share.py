#!/usr/bin/env python3
"""Share of the flip-flops of a DEF whose clock comes through an integrated clock gate."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TARGET = 0.85
# Spare cells of the layout, which the share counts like any other flop
SPARE_PREFIX = "spare_"


class GatingError(Exception):
    pass


def liberty_cells(path):
    """Cell classes from a Liberty file: flops with their clock pin, clock gates, buffers."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text, re.M):
        name = match.group(1)
        depth = 0
        end = match.end() - 1
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[match.end():end]
        pins = {}
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            head = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)', head)
            if direction is None:
                raise GatingError(f"{path}: pin {pin.group(1)} of {name} has no direction")
            pins[pin.group(1)] = direction.group(1)
            function = re.match(r'[^{}]*?function\s*:\s*"([^"]*)"', head)
            if function:
                functions[pin.group(1)] = function.group(1).replace(" ", "")
        kind = "other"
        clock = None
        if "clock_gating_integrated_cell" in body:
            kind = "gate"
        elif re.search(r'\bff\s*\(', body):
            clocked = re.search(r'clocked_on\s*:\s*"!?\(?!?(\w+)', body)
            if clocked is None:
                raise GatingError(f"{path}: flip-flop {name} has no clocked_on")
            kind = "flop"
            clock = clocked.group(1)
        else:
            inputs = [p for p, d in pins.items() if d == "input"]
            outputs = [p for p, d in pins.items() if d == "output"]
            if len(inputs) == 1 and len(outputs) == 1:
                function = functions.get(outputs[0], "")
                if function.strip("()!") == inputs[0]:
                    kind = "buffer"
        cells[name] = {"kind": kind, "clock": clock, "pins": pins}
    if not cells:
        raise GatingError(f"{path}: no cells found")
    return cells


def def_netlist(path):
    """Instances and net connections of a DEF, names as the DEF writes them."""
    text = Path(path).read_text()
    components = re.search(r'^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    nets = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.M | re.S)
    if components is None or nets is None:
        raise GatingError(f"{path}: no COMPONENTS or NETS section")
    masters = {}
    for entry in components.group(1).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            masters[fields[1]] = fields[2]
    connections = {}
    for entry in nets.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        # Only the connection list, which comes before the first option (+ ROUTED ...)
        head = re.split(r'\s\+\s', " " + entry[1:] + " ")[0].split(None, 1)
        if len(head) < 2:
            continue
        connections[head[0]] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head[1])
    if not masters or not connections:
        raise GatingError(f"{path}: empty COMPONENTS or NETS section")
    return masters, connections


def gating_share(def_path, liberty_paths):
    cells = {}
    for liberty in liberty_paths:
        cells.update(liberty_cells(liberty))
    masters, connections = def_netlist(def_path)

    # Pin to net, and the driver of each net
    net_of = {}
    driver = {}
    for net, pins in connections.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            net_of[(instance, pin)] = net
            cell = cells.get(masters.get(instance))
            if cell and cell["pins"].get(pin) == "output":
                driver[net] = instance

    flops = [i for i, m in masters.items() if cells.get(m, {}).get("kind") == "flop"]
    if not flops:
        raise GatingError(f"{def_path}: no flip-flops found")

    gated = []
    ungated = []
    for flop in flops:
        net = net_of.get((flop, cells[masters[flop]]["clock"]))
        if net is None:
            raise GatingError(f"{def_path}: clock pin of {flop} is not connected")
        behind_gate = False
        # Walk back through the clock tree's buffers and inverters to the first other cell
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            kind = cells[masters[source]]["kind"]
            if kind == "gate":
                behind_gate = True
                break
            if kind != "buffer":
                break
            pins = cells[masters[source]]["pins"]
            data_pin = next(p for p, d in pins.items() if d == "input")
            net = net_of.get((source, data_pin))
            if net is None:
                break
        (gated if behind_gate else ungated).append(flop)

    gates = sum(1 for m in masters.values() if cells.get(m, {}).get("kind") == "gate")
    spare_flops = [f for f in flops if f.startswith(SPARE_PREFIX)]
    spare_gated = [f for f in gated if f.startswith(SPARE_PREFIX)]
    spare_gates = sum(1 for i, m in masters.items()
                      if i.startswith(SPARE_PREFIX) and cells.get(m, {}).get("kind") == "gate")
    design_flops = len(flops) - len(spare_flops)
    return {
        "flops": len(flops),
        "gated": len(gated),
        "gates": gates,
        "share": len(gated) / len(flops),
        "spare_flops": len(spare_flops),
        "spare_gated": len(spare_gated),
        "spare_gates": spare_gates,
        "share_without_spares": (len(gated) - len(spare_gated)) / design_flops if design_flops else 0.0,
        "ungated_by_unit": Counter(name.split(".")[0] if "." in name else "top level"
                                   for name in ungated),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once each")
    parser.add_argument("--target", type=float, default=TARGET)
    args = parser.parse_args()
    try:
        result = gating_share(args.def_file, args.lib)
    except (GatingError, OSError) as error:
        print(f"gating share: {error}", file=sys.stderr)
        return 2
    print(f"flip-flops {result['flops']}, behind {result['gates']} clock gates {result['gated']}, "
          f"share {100 * result['share']:.1f}% (target at least {100 * args.target:.0f}%)")
    print(f"of these, spare flip-flops {result['spare_flops']}, behind {result['spare_gates']} spare clock gates "
          f"{result['spare_gated']}; share without the spares {100 * result['share_without_spares']:.1f}%")
    for unit, count in result["ungated_by_unit"].most_common():
        print(f"  ungated {count:6d}  {unit}")
    return 0 if result["share"] >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
