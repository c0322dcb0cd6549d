#!/usr/bin/env python3
"""Set the pieces of two or more DAC trace reports (scripts/dac_trace.tcl) side by side."""

import argparse
import os
import sys


def fail(text):
    sys.exit(f"DAC TABLE FAIL: {text}")


def read_report(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    worst = None
    pieces = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 2:
                worst = fields[1]
            elif fields[0] == "piece":
                if len(fields) != 5:
                    fail(f"{path}:{number}: a piece line needs 5 fields, not {len(fields)}")
                _, port, name, value, detail = fields
                try:
                    value = float(value)
                except ValueError:
                    fail(f"{path}:{number}: '{value}' is no number")
                pieces.setdefault(port, []).append((name, value, detail))
    if worst is None or worst not in pieces:
        fail(f"{path} has no worst port or no pieces for it")
    return worst, pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports of scripts/dac_trace.tcl, the reference first")
    parser.add_argument("--names", help="column names, comma-separated (default: the file names)")
    parser.add_argument("--port", help="port to compare (default: each report's worst port)")
    parser.add_argument("--details", action="store_true", help="list the cells and loads behind each piece")
    args = parser.parse_args()
    if len(args.reports) < 2:
        fail("two or more reports are needed")
    names = args.names.split(",") if args.names else [os.path.splitext(os.path.basename(path))[0] for path in args.reports]
    if len(names) != len(args.reports):
        fail(f"{len(names)} names for {len(args.reports)} reports")

    columns = []
    for path in args.reports:
        worst, pieces = read_report(path)
        port = args.port or worst
        if port not in pieces:
            fail(f"{path} has no pieces for {port}")
        rows = list(pieces.get("*", [])) + pieces[port]
        columns.append((port, {name: (value, detail) for name, value, detail in rows}, [name for name, _, _ in rows]))

    # Rows in the order of first appearance, a piece missing from a report
    # counting as zero in the difference
    order = []
    for _, _, row_names in columns:
        for position, name in enumerate(row_names):
            if name in order:
                continue
            after = row_names[position - 1] if position else None
            order.insert(order.index(after) + 1 if after in order else len(order), name)

    width = max(len(name) for name in order)
    column_width = max(10, max(len(name) for name in names), max(len(port) for port, _, _ in columns))
    lines = ["  ".join([" " * width] + [name.rjust(column_width) for name in names] + ["difference".rjust(10)])]
    lines.append("  ".join([" " * width] + [port.rjust(column_width) for port, _, _ in columns] + [" " * 10]))
    lines.append("-" * len(lines[0]))
    for name in order:
        cells = []
        for _, values, _ in columns:
            cells.append(f"{values[name][0]:.4f}".rjust(column_width) if name in values else "-".rjust(column_width))
        first = columns[0][1].get(name, (0.0, ""))[0]
        last = columns[-1][1].get(name, (0.0, ""))[0]
        lines.append("  ".join([name.ljust(width)] + cells + [f"{last - first:+.4f}".rjust(10)]))
    print("\n".join(lines))
    print(f"\nns unless named; the difference is the last column minus the first, a missing piece counting as 0.")

    if args.details:
        for (port, values, row_names), name in zip(columns, names):
            print(f"\n{name} ({port})")
            for row in row_names:
                if values[row][1]:
                    print(f"  {row}: {values[row][1]}")


if __name__ == "__main__":
    main()
