#!/usr/bin/env python3
"""Port registers and port buffers of a layout with their distances to the pins, found from the
ports through buffers alone; with --check, every port register of the dsp_clk interfaces must be
within the limit of its pin."""
import argparse
import collections
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_open  # noqa: E402
import gate_trees  # noqa: E402

# Interfaces by port prefix, with their clock
INTERFACES = [
    ("controller", "ctl_", "dsp_clk"),
    ("DAC", "dac_", "dsp_clk"),
    ("ADC", "adc_", "dsp_clk"),
    ("APB", "apb_p", "apb_clk"),
]
CHAIN_CELL = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
NO_SIGNAL_CELL = re.compile(r"sg13g2_(antenna|fill|decap)")
LIMIT_UM = 100.0


class PortError(Exception):
    pass


def read_pins(def_text, scale):
    """Centre of each pin's first shape, in um."""
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M)
    if section is None:
        raise PortError("no PINS section")
    pins = {}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        rect = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect is None or place is None:
            continue
        x = int(place.group(1)) + (int(rect.group(1)) + int(rect.group(3))) / 2
        y = int(place.group(2)) + (int(rect.group(2)) + int(rect.group(4))) / 2
        pins[name.group(1).replace("\\", "")] = (x / scale, y / scale)
    return pins


def table(def_path, liberty):
    outputs, flop_cells = gate_open.liberty_pins(liberty)
    text = Path(def_path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = read_pins(text, scale)
    instances, connections, _ = gate_trees.read_def(def_path)
    driver = {}
    loads = collections.defaultdict(list)
    port_net = {}
    nets_of = collections.defaultdict(dict)
    for net, conns in connections.items():
        for inst, pin in conns:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net
                continue
            nets_of[inst][pin] = net
            if pin in outputs.get(instances[inst][0], ()):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def output_of(inst):
        master = instances[inst][0]
        return [net for pin, net in nets_of[inst].items() if pin in outputs.get(master, ())]

    rows = []
    for interface, prefix, clock in INTERFACES:
        ports = sorted((p for p in pins if p.startswith(prefix)), key=natural)
        if not ports:
            raise PortError(f"no port of the {interface} interface ({prefix}*)")
        for port in ports:
            if port not in port_net:
                raise PortError(f"port {port} has no net")
            px, py = pins[port]
            chain = []
            registers = []
            logic = []
            beyond = []
            net = port_net[port]
            seen = set()
            output = OUTPUT_PORTS[port]
            # Outputs walk back to the driver, inputs forward to the loads, through
            # buffers and at most one logic cell (a synchronous clear or an enable term)
            stack = [(net, 0)]
            while stack:
                net, depth = stack.pop()
                if (net, depth) in seen:
                    continue
                seen.add((net, depth))
                if output:
                    if net not in driver:
                        raise PortError(f"net {net} of output {port} has no driver")
                    steps = [driver[net]]
                else:
                    steps = loads[net]
                for inst, pin in steps:
                    master = instances[inst][0]
                    if NO_SIGNAL_CELL.match(master):
                        continue
                    if CHAIN_CELL.match(master):
                        chain.append(inst)
                        stack.extend((n, depth) for n in ([nets_of[inst]["A"]] if output else output_of(inst)))
                    elif master in flop_cells and pin in ("D", "Q", "Q_N"):
                        registers.append(inst)
                    elif depth == 0 and len([n for q, n in nets_of[inst].items()
                                             if q not in outputs.get(master, ())]) == 2:
                        logic.append(inst)
                        if output:
                            inputs = [n for p, n in nets_of[inst].items()
                                      if p not in outputs.get(master, ()) and n in driver]
                            stack.extend((n, 1) for n in inputs)
                        else:
                            stack.extend((n, 1) for n in output_of(inst))
                    else:
                        beyond.append(inst)
            rows.append({
                "interface": interface, "clock": clock, "port": port, "pin": (px, py),
                "registers": [(r, distance(instances[r], px, py)) for r in registers],
                "chain": [(c, instances[c][0], distance(instances[c], px, py)) for c in chain],
                "logic": [(l, instances[l][0], distance(instances[l], px, py)) for l in logic],
                "beyond": [(l, instances[l][0], distance(instances[l], px, py)) for l in beyond],
            })
    return rows


OUTPUT_PORTS = {}


def read_directions(def_text):
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M)
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        OUTPUT_PORTS[name.group(1).replace("\\", "")] = bool(direction and direction.group(1) == "OUTPUT")


def pulls(def_path, liberty, rows, interface):
    """Where the nets of each port register of an interface lead: its data input's driver, its scan
    neighbours, the other registers on its reset tie and the loads of its output, as x in um."""
    outputs, _ = gate_open.liberty_pins(liberty)
    instances, connections, _ = gate_trees.read_def(def_path)
    nets_of = collections.defaultdict(dict)
    for net, conns in connections.items():
        for inst, pin in conns:
            if inst != "PIN":
                nets_of[inst][pin] = net
    lines = [f"Pulls on the {interface} port registers (x of each neighbour in um; pin x {{pin}})",
             f"{'register':36} {'x':>7} {'D driver':>9} {'scan in':>8} {'scan out':>8} {'tie mates':>10} {'Q loads':>8}"]
    pin_x = None
    for row in rows:
        if row["interface"] != interface:
            continue
        pin_x = row["pin"][0]
        for register, _ in row["registers"]:
            pins = nets_of[register]

            def others(pin, want_output=None):
                if pin not in pins:
                    return []
                found = []
                for inst, other_pin in connections[pins[pin]]:
                    if inst in ("PIN", register):
                        continue
                    is_output = other_pin in outputs.get(instances[inst][0], ())
                    if want_output is None or is_output == want_output:
                        found.append((inst, other_pin))
                return found

            def mean_x(items):
                return f"{sum(instances[i][1] for i, _ in items) / len(items):.0f}" if items else "-"

            q_loads = others("Q", False)
            scan_out = [(i, p) for i, p in q_loads if p == "SCD"]
            data_out = [(i, p) for i, p in q_loads if p != "SCD"]
            lines.append(f"{register:36} {instances[register][1]:7.0f} {mean_x(others('D', True)):>9} "
                         f"{mean_x(others('SCD', True)):>8} {mean_x(scan_out):>8} "
                         f"{mean_x([(i, p) for i, p in others('RESET_B', False)]):>10} {mean_x(data_out):>8}")
    lines[0] = lines[0].replace("{pin}", f"{pin_x:.0f}" if pin_x is not None else "-")
    return lines


def distance(instance, px, py):
    return math.hypot(instance[1] - px, instance[2] - py)


def natural(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--check", action="store_true", help="fail where a dsp_clk port register is over the limit")
    parser.add_argument("--limit", type=float, default=LIMIT_UM)
    parser.add_argument("--out", help="write the table here as well")
    parser.add_argument("--pulls", metavar="INTERFACE", help="also table the neighbours of this interface's registers")
    args = parser.parse_args()
    try:
        read_directions(Path(args.def_file).read_text())
        rows = table(args.def_file, args.liberty)
    except (OSError, PortError, gate_trees.TraceError, gate_open.ActivityError, KeyError) as error:
        sys.exit(f"PORT REGISTERS FAIL: {error}")

    lines = [f"Port registers and port buffers of {args.def_file}, distances to the pin centre in um",
             f"{'port':20} {'clock':8} {'register':44} {'um':>7} {'buffers and delay cells (um)':40}"]
    summary = collections.defaultdict(list)
    over = []
    no_register = []
    for row in rows:
        through = " via " + ", ".join(sorted({l[1][7:] for l in row["logic"]})) if row["logic"] else ""
        chain = ", ".join(f"{name} {master[7:]} {dist:.0f}" for name, master, dist in row["chain"]) or "-"
        if not row["registers"]:
            first = (row["logic"] + row["beyond"] + [("-", "-", 0)])[0]
            lines.append(f"{row['port']:20} {row['clock']:8} {'(logic: ' + first[0] + ')':44} {'-':>7} {chain}")
            no_register.append(row["port"])
            continue
        for register, dist in row["registers"]:
            lines.append(f"{row['port']:20} {row['clock']:8} {register:44} {dist:7.1f} {chain}{through}")
            summary[row["interface"]].append(dist)
            if row["clock"] == "dsp_clk" and dist > args.limit:
                over.append((row["port"], register, dist))
    lines.append("")
    lines.append(f"{'interface':12} {'registers':>9} {'mean um':>8} {'max um':>8}")
    for interface, _, _ in INTERFACES:
        values = summary.get(interface, [])
        if values:
            lines.append(f"{interface:12} {len(values):9d} {sum(values) / len(values):8.1f} {max(values):8.1f}")
        else:
            lines.append(f"{interface:12} {0:9d} {'-':>8} {'-':>8}")
    lines.append(f"Ports with no register behind buffers and one logic cell: {len(no_register)} ({' '.join(no_register) or '-'})")
    if args.pulls:
        lines.append("")
        lines.extend(pulls(args.def_file, args.liberty, rows, args.pulls))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    if args.check:
        dsp_registers = sum(len(summary.get(i, [])) for i, _, c in INTERFACES if c == "dsp_clk")
        if dsp_registers == 0:
            sys.exit("PORT REGISTERS FAIL: no port register of a dsp_clk interface found")
        if over:
            for port, register, dist in over:
                print(f"over {args.limit:.0f} um: {port} {register} {dist:.1f} um")
            sys.exit(f"PORT REGISTERS FAIL: {len(over)} of {dsp_registers} dsp_clk port registers over "
                     f"{args.limit:.0f} um from their pins")
        print(f"PORT REGISTERS PASS: {dsp_registers} dsp_clk port registers within {args.limit:.0f} um of their pins")


if __name__ == "__main__":
    main()
