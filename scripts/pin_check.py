#!/usr/bin/env python3
"""Signal pins of built layouts (DEF or LEF abstract) against the pin table: the same names,
directions, layers and rectangles to the database unit, and every DEF pin fixed."""
import argparse
import sys
from collections import defaultdict

from pin_table import PinError, read_layout, read_table, rows_of, um

SHOWN = 20


def compare(layout, table_path):
    """CHECK FAIL lines for one layout, and its number of signal pins"""
    table = defaultdict(list)
    for name, direction, layer, *box, edge in read_table(table_path, layout.units):
        table[name].append((direction, layer, *box))
    built = defaultdict(list)
    for name, direction, layer, *box, edge in rows_of(layout):
        built[name].append((direction, layer, *box))

    def shapes(entries):
        return ", ".join(f"{layer} ({' '.join(um(v, layout.units) for v in box)})" for _, layer, *box in sorted(entries))

    failures = []
    for name in sorted(set(table) - set(built)):
        failures.append(f"{name} is in the table but not in the layout")
    for name in sorted(set(built) - set(table)):
        failures.append(f"{name} is in the layout but not in the table")
    for name in sorted(set(table) & set(built)):
        wanted, found = sorted(table[name]), sorted(built[name])
        if {entry[0] for entry in wanted} != {entry[0] for entry in found}:
            failures.append(f"{name} is {found[0][0]}, the table has {wanted[0][0]}")
        if [entry[1:] for entry in wanted] != [entry[1:] for entry in found]:
            failures.append(f"{name} has {shapes(found)}, the table {shapes(wanted)}")
        if layout.kind == "DEF" and layout.status[name] != "FIXED":
            failures.append(f"{name} is {layout.status[name]}, not FIXED")
    return failures, len(built)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", metavar="LAYOUT", help="DEF or LEF abstract of the block")
    parser.add_argument("--table", default="flow/pin_table.tsv")
    args = parser.parse_args()

    failed = unreadable = False
    counts = []
    kinds = set()
    for path in args.layouts:
        try:
            layout = read_layout(path)
            failures, count = compare(layout, args.table)
        except PinError as error:
            print(f"CHECK FAIL: {error}")
            unreadable = True
            continue
        for line in failures[:SHOWN]:
            print(f"CHECK FAIL: {path}: {line}")
        if len(failures) > SHOWN:
            print(f"CHECK FAIL: {path}: {len(failures) - SHOWN} more differences")
        failed = failed or bool(failures)
        counts.append(f"{count} signal pins of {path}")
        kinds.add(layout.kind)
    if unreadable:
        return 2
    if failed:
        return 1
    print(f"pin_check: {' and '.join(counts)} equal {args.table} in name, direction, layer and rectangle"
          f"{', the DEF pins fixed' if 'DEF' in kinds else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
