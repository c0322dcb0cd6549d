"""Picture of the spare groups on a routed DEF: cells grey, spare cells red, macros blue."""
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"spare_g\d+_")
SKIP = re.compile(r"sg13g2_(fill|decap)_\d+$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main(def_path, picture, *lefs):
    sizes = lef_sizes(lefs)
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("txdfe")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(("die", "cell", "spare", "macro"), 1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        if SKIP.match(master) or master not in sizes:
            continue
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "macro" if master.startswith("RM_") else ("spare" if SPARE.match(name) else "cell")
        top.shapes(layers[kind]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    colours = {"die": (0xffffff, 0), "cell": (0x606060, 1), "macro": (0x4060c0, 1), "spare": (0xff2020, 1)}
    for kind in ("die", "cell", "macro", "spare"):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
        properties.fill_color, properties.frame_color = colours[kind][0], colours[kind][0]
        properties.dither_pattern = 0 if colours[kind][1] else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1600, 1011)


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
