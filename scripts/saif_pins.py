#!/usr/bin/env python3
"""Gives each cell pin of a flat netlist the activity of its net, from a SAIF file that
holds the nets of the design's scope, and writes a SAIF with one instance for each cell,
as the power tool reads activity by pin."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown  # noqa: E402

RECORD = re.compile(r'^\((\S+)((?:\s+\(T[01XCZ]+\s+\d+\))+)\)$')
FIELD = re.compile(r'\((T[01XCZ]+)\s+(\d+)\)')
# The power tool's reader takes brackets and dots as they stand; only the
# hierarchy divider and the list's own characters need a backslash
SPECIAL = re.compile(r'([/()\\\s])')


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def escape(name):
    return SPECIAL.sub(r'\\\1', name)


def read_nets(path, scope):
    """{net: 'fields'} of the NET section of the scope's instance, and the duration."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise SaifError(f"{path}: {error}")
    duration = None
    timescale = None
    depth = []
    nets = {}
    in_net = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("(DURATION"):
            duration = line
        elif line.startswith("(TIMESCALE"):
            timescale = line
        elif line.startswith("(INSTANCE"):
            depth.append(line.split(None, 1)[1])
        elif line == "(NET":
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif depth:
                depth.pop()
        elif in_net:
            match = RECORD.match(line)
            if match is None:
                raise SaifError(f"{path}:{number}: unparsed net line: {line[:100]}")
            if "/".join(depth) == scope:
                nets[unescape(match.group(1))] = match.group(2).strip()
        elif line.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(DESIGN", "(PROGRAM_NAME",
                              "(DIVIDER", "(VENDOR", "(VERSION", "(DATE")):
            continue
        else:
            raise SaifError(f"{path}:{number}: unparsed line: {line[:100]}")
    if duration is None or timescale is None:
        raise SaifError(f"{path}: no DURATION or TIMESCALE")
    if not nets:
        raise SaifError(f"{path}: no net in scope {scope}")
    return nets, duration, timescale


def write_pins(nets, duration, timescale, netlist, out, scope):
    """Writes the pin activity of every cell of the netlist from its nets' activity;
    returns the number of pins."""
    try:
        instances, ports = power_breakdown.read_netlist(netlist)
    except power_breakdown.BreakdownError as error:
        raise SaifError(str(error))
    missing = set()
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             "(DIVIDER / )", timescale, duration]
    top, _, dut = scope.partition("/")
    lines += [f"(INSTANCE {escape(top)}", f"(INSTANCE {escape(dut)}", "(NET"]
    for port in sorted(ports):
        if port in nets:
            lines.append(f"({escape(port)} {nets[port]})")
    lines.append(")")
    pins = 0
    for name, (master, connections) in sorted(instances.items()):
        entries = []
        for pin, net in sorted(connections.items()):
            if not net:
                continue
            if net not in nets:
                missing.add(net)
                continue
            entries.append(f"({escape(pin)} {nets[net]})")
        if entries:
            lines += [f"(INSTANCE {escape(name)}", "(NET", *entries, ")", ")"]
            pins += len(entries)
    lines += [")", ")", ")"]
    if missing:
        raise SaifError(f"{len(missing)} nets of the netlist have no activity, such as {sorted(missing)[0]}")
    Path(out).write_text("\n".join(lines) + "\n")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="nets of the design's scope, as the simulator writes them")
    parser.add_argument("netlist", help="the flat netlist that was simulated")
    parser.add_argument("out")
    parser.add_argument("--scope", default="txdfe_tb/dut", help="the design's instance in the SAIF")
    args = parser.parse_args()
    try:
        nets, duration, timescale = read_nets(args.saif, args.scope)
        pins = write_pins(nets, duration, timescale, args.netlist, args.out, args.scope)
    except SaifError as error:
        print(f"saif_pins: {error}", file=sys.stderr)
        return 2
    print(f"saif_pins: {pins} pins from {len(nets)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
