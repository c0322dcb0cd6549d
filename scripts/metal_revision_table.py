#!/usr/bin/env python3
"""Table of the metal revision's tie cells in a routed DEF: for each bit of ID[7:0], the cell
that drives the read term, the open one beside it, the read term's pin, the distance from the
driving cell to the read term and the routed length of the bit's net. Fails where a bit has no
single read term or its net is longer than the limit, so that a metal-only flip stays a short
connection."""
import argparse
import re
import sys

import def_wiring_diff as wiring

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def placements(path, wanted):
    """Origins of the named components, in DEF units."""
    found = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(1) in wanted:
                    found[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("--limit", type=float, default=20.0, help="longest routed net of a bit, um")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    technology = wiring.Technology()
    technology.read_lef(wiring.TECH_LEF)
    try:
        layout = wiring.Reader(args.def_path, technology).read()
    except wiring.DefError as error:
        print(f"CHECK FAIL: {error}")
        return 1
    units = layout.units

    # The tie cells' nets and the read terms on them
    bits = {}
    for net in layout.sections["NETS"].values():
        pins = {(component.replace("\\", ""), pin) for component, pin in net.connections}
        for component, pin in pins:
            match = re.fullmatch(r"u_regs\.u_metal_revision\.g_bit\[(\d)\]\.u_(high|low)", component)
            if match and pin in ("L_HI", "L_LO"):
                loads = sorted(other for other in pins if other[0] != component)
                bits.setdefault(int(match.group(1)), []).append((match.group(2), component, net, loads))

    failures = []
    rows = []
    wanted = set()
    for bit in range(8):
        driven = [entry for entry in bits.get(bit, []) if entry[3]]
        if len(driven) != 1 or len(driven[0][3]) != 1:
            failures.append(f"bit {bit}: {sum(len(entry[3]) for entry in driven)} loads on "
                            f"{len(driven)} tie cells, not one read term on one cell")
            continue
        kind, component, net, loads = driven[0]
        wanted |= {component, loads[0][0]}
        rows.append((bit, kind, component, net, loads[0]))
    where = placements(args.def_path, {name.replace("[", "\\[").replace("]", "\\]") for name in wanted} | wanted)
    where = {name.replace("\\", ""): place for name, place in where.items()}

    lines = [f"Metal revision tie cells in {args.def_path} (limit {args.limit:.1f} um a net)", "",
             "Bit  Value  Driving cell                              Read term pin   Distance um  Routed um"]
    value = 0
    for bit, kind, component, net, (load, pin) in rows:
        if component not in where or load not in where:
            failures.append(f"bit {bit}: no placement for {component} or {load}")
            continue
        (x1, y1), (x2, y2) = where[component], where[load]
        distance = (abs(x2 - x1) + abs(y2 - y1)) / units
        if net.length == 0:
            failures.append(f"bit {bit}: net {net.name} has no routed wire")
        if net.length > args.limit:
            failures.append(f"bit {bit}: net {net.name} is {net.length:.1f} um long, over {args.limit:.1f} um")
        value |= (kind == "high") << bit
        lines.append(f"{bit:>3}  {int(kind == 'high'):>5}  {component:<40}  {load + '/' + pin:<14}  "
                     f"{distance:>11.2f}  {net.length:>9.2f}")
    lines += ["", f"Metal revision read from the layout: 0x{value:02X}"]
    lines += [f"CHECK FAIL: {text}" for text in failures]
    lines.append("metal revision table: " + ("FAIL" if failures else "pass"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
