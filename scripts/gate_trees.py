#!/usr/bin/env python3
"""Each clock gate's subtree on a layout: its sinks' spread, its tree cells and wire, and the
flops placed apart from the gate's other sinks with the place of their data neighbours."""
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_open  # noqa: E402
import power_breakdown  # noqa: E402

GATE_CELL = "sg13g2_slgcp_1"
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
# A sink this far from its gate's sink centre, and past twice their mean distance, is set apart
APART_UM = 100.0


class TraceError(Exception):
    pass


def read_def(path):
    """Instances (master, x, y in um) and nets (connections, routed length in um) of a DEF."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        raise TraceError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if components is None or nets is None:
        raise TraceError(f"{path}: no COMPONENTS or NETS section")
    instances = {}
    for statement in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if place is None:
            continue
        name = match.group(1).replace("\\", "")
        instances[name] = (match.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale)
    connections = {}
    lengths = {}
    for statement in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        body = match.group(2)
        head = re.split(r"\+\s+(?:ROUTED|USE|SOURCE|WEIGHT)", body, maxsplit=1)[0]
        connections[net] = [(inst.replace("\\", ""), pin)
                            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        lengths[net] = routed_length(body, scale)
    return instances, connections, lengths


def routed_length(body, scale):
    """Length of a net's routed segments, vias and patches left out."""
    total = 0.0
    for segment in re.split(r"\+\s+ROUTED|\bNEW\b", body)[1:]:
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / scale


def trace(def_path, liberty, pattern, power_path=None):
    outputs, flop_cells = gate_open.liberty_pins(liberty)
    instances, connections, lengths = read_def(def_path)
    driver = {}
    loads = collections.defaultdict(list)
    nets_of = collections.defaultdict(dict)
    for net, pins in connections.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if inst not in instances:
                raise TraceError(f"net {net} names {inst}, which is not placed")
            nets_of[inst][pin] = net
            if pin in outputs.get(instances[inst][0], ()):
                driver[net] = inst
            else:
                loads[net].append((inst, pin))
    power = {}
    if power_path:
        power = instance_power(power_path)

    gates = sorted(name for name, (master, _, _) in instances.items()
                   if master == GATE_CELL and re.match(pattern, name))
    if not gates:
        raise TraceError(f"no clock gate matches {pattern}")
    parent = {gate: "" for gate in gates}
    rows = []
    while gates:
        gate = gates.pop(0)
        if "GCLK" not in nets_of[gate]:
            raise TraceError(f"{gate} drives no net")
        tree_cells = []
        tree_nets = []
        sinks = []
        stack = [nets_of[gate]["GCLK"]]
        while stack:
            net = stack.pop()
            tree_nets.append(net)
            for inst, pin in loads[net]:
                master = instances[inst][0]
                if TREE_CELL.match(master):
                    tree_cells.append(inst)
                    stack.extend(n for p, n in nets_of[inst].items() if p in outputs.get(master, ()))
                elif pin in ("CLK", "A_CLK"):
                    sinks.append(inst)
                    if master == GATE_CELL and inst not in parent:
                        parent[inst] = gate
                        gates.append(inst)
        if not sinks:
            raise TraceError(f"{gate} clocks no sink")
        xs = [instances[s][1] for s in sinks]
        ys = [instances[s][2] for s in sinks]
        cx = sum(xs) / len(xs)
        cy = sum(ys) / len(ys)
        distance = {s: math.hypot(instances[s][1] - cx, instances[s][2] - cy) for s in sinks}
        mean = sum(distance.values()) / len(distance)
        apart = []
        for sink in sorted(sinks, key=lambda s: -distance[s]):
            if distance[sink] < max(APART_UM, 2 * mean):
                break
            apart.append(neighbours(sink, instances, nets_of, driver, loads, outputs, (cx, cy)))
        gx, gy = instances[gate][1], instances[gate][2]
        row = {
            "gate": gate,
            "parent": parent[gate],
            "sinks": len(sinks),
            "flops": sum(1 for s in sinks if instances[s][0] in flop_cells),
            "centre": (round(cx, 1), round(cy, 1)),
            "half_perimeter": round(max(xs) - min(xs) + max(ys) - min(ys), 1),
            "mean_distance": round(mean, 1),
            "max_distance": round(max(distance.values()), 1),
            "gate_to_centre": round(math.hypot(gx - cx, gy - cy), 1),
            "tree_cells": len(tree_cells),
            "tree_wire": round(sum(lengths[n] for n in tree_nets), 1),
            "apart": apart,
        }
        if power:
            missing = [c for c in [gate] + tree_cells if c not in power]
            if missing:
                raise TraceError(f"no power for {missing[0]} in {power_path}")
            row["tree_mw"] = round(sum(power[c]["total"] for c in [gate] + tree_cells) * 1e3, 4)
        rows.append(row)
    return rows


def neighbours(sink, instances, nets_of, driver, loads, outputs, centre):
    """Where a sink's data neighbours sit: the drivers of its inputs and the loads of its outputs."""
    master = instances[sink][0]
    places = []
    for pin, net in nets_of[sink].items():
        if pin in ("CLK", "VDD", "VSS"):
            continue
        if pin in outputs.get(master, ()):
            places.extend(instances[i][1:] for i, _ in loads[net])
        elif net in driver:
            places.append(instances[driver[net]][1:])
    x, y = instances[sink][1:]
    entry = {"flop": sink, "at": (round(x, 1), round(y, 1)),
             "from_centre": round(math.hypot(x - centre[0], y - centre[1]), 1)}
    if places:
        nx = sum(p[0] for p in places) / len(places)
        ny = sum(p[1] for p in places) / len(places)
        entry["data_neighbours"] = len(places)
        entry["data_centre"] = (round(nx, 1), round(ny, 1))
        entry["data_to_flop"] = round(math.hypot(nx - x, ny - y), 1)
        entry["data_to_gate_centre"] = round(math.hypot(nx - centre[0], ny - centre[1]), 1)
    return entry


def instance_power(path):
    """Total power in W by instance, from the timer's instance power report in JSON."""
    try:
        return power_breakdown.read_instances(path)
    except power_breakdown.BreakdownError as error:
        raise TraceError(str(error))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--gates", default=r"u_mask_fir\.", help="regular expression for the gates' names")
    parser.add_argument("--power", help="instance power report (JSON) of a run on this layout")
    parser.add_argument("--json", help="write the rows here as well")
    args = parser.parse_args()
    try:
        rows = trace(args.def_file, args.liberty, args.gates, args.power)
    except (OSError, TraceError, gate_open.ActivityError) as error:
        sys.exit(f"GATE TREES FAIL: {error}")

    print(f"Clock gates matching {args.gates} on {args.def_file}")
    head = f"{'gate':40} {'below':26} {'sinks':>5} {'half per.':>9} {'mean':>6} {'max':>6} {'gate off':>8} {'cells':>5} {'wire um':>8}"
    if args.power:
        head += f" {'mW':>7}"
    print(head)
    for row in rows:
        line = (f"{row['gate']:40} {row['parent']:26} {row['sinks']:5d} {row['half_perimeter']:9.1f} {row['mean_distance']:6.1f} "
                f"{row['max_distance']:6.1f} {row['gate_to_centre']:8.1f} {row['tree_cells']:5d} {row['tree_wire']:8.1f}")
        if args.power:
            line += f" {row['tree_mw']:7.4f}"
        print(line)
    total_cells = sum(r["tree_cells"] for r in rows)
    total_wire = sum(r["tree_wire"] for r in rows)
    print(f"{'total':67} {sum(r['sinks'] for r in rows):5d} {'':9} {'':6} {'':6} {'':8} {total_cells:5d} {total_wire:8.1f}"
          + (f" {sum(r['tree_mw'] for r in rows):7.4f}" if args.power else ""))
    print()
    print("Sinks set apart (over 100 um and twice the mean from their gate's sink centre)")
    for row in rows:
        for entry in row["apart"]:
            print(f"{row['gate']}: {entry['flop']} at {entry['at']}, {entry['from_centre']} um from the centre; "
                  f"{entry.get('data_neighbours', 0)} data neighbours centred {entry.get('data_to_flop', '-')} um "
                  f"from it and {entry.get('data_to_gate_centre', '-')} um from the gate's sinks")
    if args.json:
        Path(args.json).write_text(json.dumps(rows, indent=1))


if __name__ == "__main__":
    main()
