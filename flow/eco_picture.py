"""Picture of a metal-only change on its routed DEF: cells grey, spare cells dark
red, the spares that the change uses bright red, the wires of the rerouted nets
by layer, macros blue. It shows the window around the change's cells.

Usage: python3 flow/eco_picture.py DEF CHANGES PICTURE LEF...
"""
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"spare_g\d+_")
SKIP = re.compile(r"sg13g2_(fill|decap)_\d+$")
WIRE_COLOURS = {"Metal1": 0x808080, "Metal2": 0x40c0ff, "Metal3": 0x40ff40, "Metal4": 0xffff40, "Metal5": 0xff40ff}
MARGIN_UM = 60.0
WIRE_HALF_WIDTH_UM = 0.6


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def change_table(path):
    """Spare cells used and nets routed again, from the stage's table."""
    cells, nets = set(), set()
    section = "head"
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "cell":
            section = "cells"
        elif words[0] == "net":
            section = "nets"
        elif section == "cells" and words[1].startswith("sg13g2_"):
            cells.add(words[0])
        elif section == "nets":
            nets.add(words[0])
    return cells, nets


def wire_segments(text, nets):
    """Straight segments of the named nets' routes: (layer, x1, y1, x2, y2)."""
    section = text[text.index("\nNETS"):text.index("END NETS")]
    segments = []
    for block in section.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        if name.replace("\\", "") not in nets:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
            last = None
            for x, y in points:
                point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                if last is not None and point != last:
                    segments.append((layer, *last, *point))
                last = point
    return segments


def main(def_path, changes, picture, *lefs):
    sizes = lef_sizes(lefs)
    used, nets = change_table(changes)
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("txdfe")
    kinds = ("cell", "spare", "macro", *WIRE_COLOURS, "used")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
    window = db.Box()
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        if SKIP.match(master) or master not in sizes:
            continue
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        name = name.replace("\\", "")
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        kind = "macro" if master.startswith("RM_") else ("used" if name in used else
                                                         ("spare" if SPARE.match(name) else "cell"))
        top.shapes(layers[kind]).insert(box)
        if kind == "used":
            window += box
    half = round(WIRE_HALF_WIDTH_UM * units)
    for layer, x1, y1, x2, y2 in wire_segments(text, nets):
        if layer in layers:
            box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            top.shapes(layers[layer]).insert(box)
            window += box
    if window.empty():
        sys.exit(f"{changes}: no spare cell or wire of the change found in {def_path}")

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    colours = {"cell": (0x404040, 1), "macro": (0x4060c0, 1), "spare": (0x802020, 1), "used": (0xff0000, 1)}
    colours.update({layer: (colour, 1) for layer, colour in WIRE_COLOURS.items()})
    for kind in kinds:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{kinds.index(kind) + 1}/0@{index + 1}"
        properties.fill_color, properties.frame_color = colours[kind][0], colours[kind][0]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    margin = round(MARGIN_UM * units)
    view.zoom_box(db.DBox.from_ibox(window.enlarged(margin, margin)) * layout.dbu)
    view.save_image(picture, 1600, 1000)


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
