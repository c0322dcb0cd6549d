#!/usr/bin/env python3
"""Cells of one unit in a flat netlist, flat-named logic by the registers it lies between, with their area."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown  # noqa: E402


def lef_areas(path):
    """Area in um2 of each macro of a cell LEF."""
    areas = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            areas[name] = float(words[1]) * float(words[3].rstrip(";"))
    if not areas:
        raise power_breakdown.BreakdownError(f"no SIZE in {path}")
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--lib", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-lib", nargs="*", default=[])
    parser.add_argument("--lef", required=True, help="standard-cell LEF, for the areas")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = power_breakdown.Design(args.netlist, args.lib, args.macro_lib)
        clocks = power_breakdown.ClockTrees(design)
        attribution = power_breakdown.Attribution(design, clocks)
        areas = lef_areas(args.lef)
    except (OSError, power_breakdown.BreakdownError) as error:
        sys.exit(f"UNIT CELLS FAIL: {error}")

    cells = sorted(name for name, unit in attribution.unit.items() if unit == args.unit)
    if not cells:
        sys.exit(f"UNIT CELLS FAIL: no cell of {args.unit}")
    missing = sorted({design.master(name) for name in cells} - set(areas))
    if missing:
        sys.exit(f"UNIT CELLS FAIL: no area for {', '.join(missing)}")
    flops = sum(1 for name in cells if design.kind(name) == "flop")
    area = sum(areas[design.master(name)] for name in cells)
    with open(args.out, "w") as out:
        out.write(f"# {args.unit}: {len(cells)} cells, {flops} flops, {area:.1f} um2; "
                  f"written by scripts/unit_cells.py from {args.netlist}\n")
        for name in cells:
            out.write(name + "\n")
    print(f"{args.unit}: {len(cells)} cells, {flops} flops, {area:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
