"""Picture of a placement with chosen cells coloured: the cells of a list, the cells
whose names match a pattern, and an outlined box."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SKIP = re.compile(r"sg13g2_(fill|decap)_\d+$")
COLOURS = [0xff3030, 0x30d030, 0xffd020, 0x30c0ff, 0xff60ff]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", action="append", default=[], help="file of cell names, one a line")
    parser.add_argument("--match", action="append", default=[], help="cell name pattern (regular expression)")
    parser.add_argument("--box", help="x0,y0,x1,y1 in um, outlined")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = Path(args.def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    groups = []
    for path in args.list:
        names = {line.strip() for line in Path(path).read_text().splitlines() if line.strip() and line[0] != "#"}
        groups.append(lambda name, names=names: name in names)
    for pattern in args.match:
        groups.append(lambda name, pattern=re.compile(pattern): pattern.search(name) is not None)
    if len(groups) > len(COLOURS):
        sys.exit("units_picture: too many groups")

    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("txdfe")
    kinds = ["die", "cell", "macro", "box"] + [f"group{index}" for index in range(len(groups))]
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    placed = 0
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        if SKIP.match(master) or master not in sizes:
            continue
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        plain = name.replace("\\", "")
        kind = "macro" if master.startswith("RM_") else "cell"
        for index, member in enumerate(groups):
            if kind == "cell" and member(plain):
                kind = f"group{index}"
                break
        top.shapes(layers[kind]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))
        placed += 1
    if placed == 0:
        sys.exit(f"units_picture: no placed cell in {args.def_path}")
    if args.box:
        x0, y0, x1, y1 = (round(float(v) * units) for v in args.box.split(","))
        outline = db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)],
                          round(4 * units))
        top.shapes(layers["box"]).insert(outline)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    colours = {"die": (0xffffff, 0), "cell": (0x505050, 1), "macro": (0x4060c0, 1), "box": (0xffffff, 1)}
    for number in range(len(groups)):
        colours[f"group{number}"] = (COLOURS[number], 1)
    for kind in kinds:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{kinds.index(kind) + 1}/0@{index + 1}"
        properties.fill_color, properties.frame_color = colours[kind][0], colours[kind][0]
        properties.dither_pattern = 0 if colours[kind][1] else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.picture, 1600, 1011)
    return 0


if __name__ == "__main__":
    sys.exit(main())
