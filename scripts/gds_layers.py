"""Layer-by-layer comparison of two GDS files of one block: the masks that differ.

Usage: python3 scripts/gds_layers.py BASE.gds CHANGED.gds LAYER_PROPERTIES.lyp [REPORT]

Each layer and datatype is compared as merged geometry over the whole
hierarchy (XOR of the two), so a cell placed in the same place in both
cancels out. Exit status 1 when a file can't be read or has another top cell.
"""
import re
import sys
from pathlib import Path

import klayout.db as db


def layer_names(properties):
    text = Path(properties).read_text()
    names = {}
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        names.setdefault(source, name)
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main(base_path, changed_path, properties, report=None):
    names = layer_names(properties)
    base = load(base_path)
    changed = load(changed_path)
    if base.top_cell().name != changed.top_cell().name:
        sys.exit(f"top cells differ: {base.top_cell().name} and {changed.top_cell().name}")
    store_base = db.DeepShapeStore()
    store_changed = db.DeepShapeStore()
    infos = {(info.layer, info.datatype) for layout in (base, changed)
             for info in (layout.get_info(index) for index in layout.layer_indexes())}
    rows = []
    for layer, datatype in sorted(infos):
        regions = []
        for layout, store in ((base, store_base), (changed, store_changed)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).merged()
        area = difference.area() * base.dbu * base.dbu
        name = names.get(f"{layer}/{datatype}", "unnamed")
        rows.append((name, f"{layer}/{datatype}", difference.count(), area))
    lines = [f"Layer comparison of {base_path} and {changed_path} (merged XOR over the hierarchy)",
             f"{'layer':<22} {'GDS':>7} {'polygons':>9} {'area um2':>12}  result"]
    for name, source, count, area in rows:
        lines.append(f"{name:<22} {source:>7} {count:>9} {area:>12.3f}  {'changed' if count else 'same'}")
    changed_layers = [name for name, _, count, _ in rows if count]
    lines.append("Changed: " + (", ".join(changed_layers) if changed_layers else "none"))
    text = "\n".join(lines)
    print(text)
    if report:
        Path(report).write_text(text + "\n")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    main(*sys.argv[1:])
