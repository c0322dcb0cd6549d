#!/usr/bin/env python3
"""Utilization of the routed layout (cells and macros over the core, fill aside and with
fill) against the specification's 52%, and the outline that 52% at 1.6:1 implies."""
import argparse
import math
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEFS = [KIT / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
        KIT / "sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]
TARGET = 0.52
# The floorplan sizes the core for 52% from a 1.15 growth estimate; a routed figure
# outside 45 to 60% means that estimate is off by more than about 15% either way.
LOWEST, HIGHEST = 0.45, 0.60
ASPECT = 1.6
SITE_UM, ROW_UM = 0.48, 3.78
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")


def sizes():
    areas, macros = {}, set()
    for lef in LEFS:
        if not lef.is_file():
            raise OSError(f"missing input {lef}")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", lef.read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                areas[name] = float(size.group(1)) * float(size.group(2))
                if re.search(r"CLASS\s+BLOCK", body):
                    macros.add(name)
    return areas, macros


def read_def(path, areas):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(float(x), float(y), int(n), float(step))
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    if not rows:
        raise ValueError(f"{path}: no rows")
    x0 = min(r[0] for r in rows) / units
    y0 = min(r[1] for r in rows) / units
    x1 = max(r[0] + r[2] * r[3] for r in rows) / units
    y1 = max(r[1] for r in rows) / units + ROW_UM
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = {}
    for master in re.findall(r"^\s*- \S+ (\S+)", section, re.M):
        counts[master] = counts.get(master, 0) + 1
    missing = sorted(m for m in counts if m not in areas)
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing[:5])}")
    return (x0, y0, x1, y1), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/txdfe/6_final.def")
    args = parser.parse_args()
    try:
        areas, macros = sizes()
        (x0, y0, x1, y1), counts = read_def(args.def_path, areas)
    except (OSError, ValueError) as error:
        print(f"utilization: ERROR: {error}", file=sys.stderr)
        return 2

    core = (x1 - x0) * (y1 - y0)
    macro_area = sum(areas[m] * n for m, n in counts.items() if m in macros)
    fill_area = sum(areas[m] * n for m, n in counts.items() if FILL.match(m))
    cell_area = sum(areas[m] * n for m, n in counts.items() if m not in macros and not FILL.match(m))
    cells = sum(n for m, n in counts.items() if m not in macros and not FILL.match(m))
    used = (cell_area + macro_area) / core
    with_fill = (cell_area + macro_area + fill_area) / core

    # The outline that would put the same cells and macros at 52% and 1.6:1
    area = (cell_area + macro_area) / TARGET
    width = math.ceil(math.sqrt(ASPECT * area) / SITE_UM) * SITE_UM
    height = math.ceil(area / width / ROW_UM) * ROW_UM

    print(f"utilization of {args.def_path}")
    print(f"core {x1 - x0:.2f} x {y1 - y0:.2f} um = {core / 1e6:.4f} mm2 (aspect {(x1 - x0) / (y1 - y0):.2f})")
    print(f"cells, fill aside: {cells} cells, {cell_area / 1e6:.4f} mm2; macros {macro_area / 1e6:.4f} mm2; "
          f"fill {fill_area / 1e6:.4f} mm2")
    print(f"FIGURE utilization {100 * used:.1f}")
    print(f"FIGURE utilization_with_fill {100 * with_fill:.1f}")
    print(f"outline at {100 * TARGET:.0f}% and {ASPECT}:1 for this routed area: core {width:.2f} x {height:.2f} um "
          f"= {width * height / 1e6:.4f} mm2")
    verdict = LOWEST <= used <= HIGHEST
    print(f"RESULT {'PASS' if verdict else 'FAIL'}: {100 * used:.1f}% against {100 * TARGET:.0f}% "
          f"(accepted {100 * LOWEST:.0f} to {100 * HIGHEST:.0f}%)")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
