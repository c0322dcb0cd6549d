"""Placement of a layout coloured by top-level unit, with the macros and pins marked."""
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SKIP = re.compile(r"sg13g2_(fill|decap)_\d+$|sg13g2_antenna")
UNIT = re.compile(r"(u_[A-Za-z0-9_]+)\.")
SPARE = re.compile(r"spare_")
CLOCK_TREE = re.compile(r"clkbuf|clkload")
CLOCK_PINS = {"CLK", "GCLK"}
FANOUT_LIMIT = 32
# Colour order: the known units along the data flow first, any other unit after
# them in name order with the colours left
ORDER = ("u_encoder", "u_mask_fir", "u_halfband", "u_cic", "u_nco", "u_mixer", "u_predist",
         "u_adc_port", "u_capture", "u_energy", "u_sched", "u_regs", "u_apb_bridge", "u_dsp_reset")
PALETTE = (0xe6194b, 0xf58231, 0xffe119, 0x3cb44b, 0x42d4f4, 0x4363d8, 0xb04de0,
           0xf032e6, 0xa86f30, 0xbfef45, 0xfabed4, 0xdcbeff, 0xaaffc3, 0xffffff,
           0xffd8b1, 0xfffac8)
OTHER_COLOUR = 0x5a5a5a
GROUPS = ("clock tree", "spare cells")
GROUP_COLOURS = {"clock tree": 0x808000, "spare cells": 0x469990}
TEXT_COLOUR = 0xffffff
# Pin groups by name, in the order tried: label, pattern, legend name
PIN_GROUPS = (("controller", r"ctl_", "controller"), ("DAC", r"dac_", "DAC"), ("ADC", r"adc_", "ADC"),
              ("APB", r"apb_", "APB"), ("scan", r"scan_|test_", "scan"),
              ("clocks\nresets", r".*(clk|rst|reset)", "clocks and resets"), ("pins", r"", "other pins"))
PIN_MARK_UM = 14.0
# Pins of a group further apart than this along an edge make two runs
PIN_RUN_GAP_UM = 120.0
# Text: the view's sans-serif font, its width per character and line pitch as
# shares of the size, and the sizes of the pin labels and the legend in um
TEXT_FONT = 2
CHAR_WIDTH = 0.85
LINE = 1.55
LABEL_SIZE = 48.0
LEGEND_SIZE = 34.0
OUTLINE_UM = 4.0
WIDTH_PX = 1200


class Fail(Exception):
    pass


def lef_sizes(paths):
    """Master name -> (width, height in um, whether a block)."""
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", read(path), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)),
                               re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None)
    return sizes


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Fail(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        raise Fail(f"{path} has no {name} section")
    return text[start.end():end]


def components(text, path, sizes, units):
    """Placed components: name -> (box in DEF units, whether a block); the
    unplaced, fill, decap and antenna cells left out."""
    placed, missing = {}, set()
    for name, master, body in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS", path),
                                         re.S | re.M):
        where = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", body)
        if not where or SKIP.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (round(value * units) for value in sizes[master][:2])
        if where.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(where.group(1)), int(where.group(2))
        placed[name.replace("\\", "")] = (db.Box(x, y, x + width, y + height), sizes[master][2])
    if missing:
        raise Fail(f"{len(missing)} masters of {path} not in the LEFs: {' '.join(sorted(missing)[:5])}")
    if not placed:
        raise Fail(f"{path} has no placed cell")
    return placed


def pins(text, path):
    """Signal pins: name -> (x, y) in DEF units."""
    found = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "PINS", path), re.S | re.M):
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", body) or re.search(r"\+\s*SPECIAL", body):
            continue
        where = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if where:
            found[name.replace("\\", "")] = (int(where.group(1)), int(where.group(2)))
    if not found:
        raise Fail(f"{path} has no placed signal pin")
    return found


def net_neighbours(text, path, unit_of, flat):
    """Flat cell -> the cells that share a net with it, once for each net.
    Clock nets, nets of more than FANOUT_LIMIT pins and the clock tree and
    spare cells are left out."""
    neighbours = {name: [] for name in flat}
    for block in re.split(r"\n\s*-\s+", section(text, "NETS", path))[1:]:
        head = re.match(r"\S+((?:\s*\(\s*\S+\s+\S+\s*\))*)", block)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(1))
        if len(pins) > FANOUT_LIMIT or re.search(r"\+\s*USE\s+CLOCK\b", block.split(";", 1)[0]):
            continue
        names = {name.replace("\\", "") for name, _ in pins}
        if any(pin in CLOCK_PINS for _, pin in pins) or any(CLOCK_TREE.match(name) for name in names):
            continue
        members = [name for name in names if name in neighbours or name in unit_of]
        for name in members:
            if name in neighbours:
                neighbours[name].extend(other for other in members if other != name)
    return neighbours


def propagate(neighbours, cell_unit, rank):
    """Label propagation: each round every flat cell without a unit takes the
    unit most frequent among its neighbours that had one after the round
    before, a tie the earlier unit in colour order. Returns the rounds."""
    waiting, rounds = set(neighbours), 0
    while waiting:
        given = {}
        for name in waiting:
            counts = Counter(cell_unit[other] for other in neighbours[name] if other in cell_unit)
            if counts:
                given[name] = min(counts, key=lambda unit: (-counts[unit], rank[unit]))
        if not given:
            break
        cell_unit.update(given)
        rounds += 1
        waiting = {other for name in given for other in neighbours[name]
                   if other in neighbours and other not in cell_unit}
    return rounds


def unit_order(units):
    known = [unit for unit in ORDER if unit in units]
    return known + sorted(units - set(known))


def percentile(values, share):
    return values[min(len(values) - 1, max(0, round(share * (len(values) - 1))))]


def statistics(boxes, units):
    """unit -> (cells, area um2, centre x, centre y, x10, x90) in um of its standard cells."""
    table = {}
    for unit, members in boxes.items():
        area = sum(box.area() for box in members)
        centre_x = sum(box.area() * box.center().x for box in members) / area
        centre_y = sum(box.area() * box.center().y for box in members) / area
        xs = sorted(box.center().x for box in members)
        table[unit] = (len(members), area / units ** 2, centre_x / units, centre_y / units,
                       percentile(xs, 0.1) / units, percentile(xs, 0.9) / units)
    return table


def text(string, units, size, x, y, align="left"):
    """A label in the view's sans-serif font, size and position in um, its
    capitals centred vertically on y. The origin is the top of the text, where
    the view's dot for it is covered."""
    label = db.Text(string, db.Trans(db.Vector(round(x * units), round((y + size / 2) * units))))
    label.size, label.font = round(size * units), TEXT_FONT
    label.halign = ALIGN[align]
    label.valign = db.Text.VAlignTop
    return label


ALIGN = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}


def text_width(string, size):
    return CHAR_WIDTH * size * len(string)


def ring(box, width):
    """Outline of a box, drawn as a solid ring of the given width inside it."""
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


def lines_fitting(name, width_um, height_um):
    """The macro name cut after its dots into lines, and the largest size at which they fit the box."""
    parts = [part + "." for part in name.split(".")]
    parts[-1] = parts[-1][:-1]
    for size in (40.0, 34.0, 28.0, 24.0, 20.0, 16.0, 12.0):
        lines = [""]
        for part in parts:
            if lines[-1] and text_width(lines[-1] + part, size) > 0.9 * width_um:
                lines.append("")
            lines[-1] += part
        if max(text_width(line, size) for line in lines) <= 0.9 * width_um and \
                len(lines) * LINE * size <= 0.9 * height_um:
            break
    return lines, size


def pin_group(name):
    for label, pattern, legend in PIN_GROUPS:
        if re.match(pattern, name):
            return label, legend
    return PIN_GROUPS[-1][0], PIN_GROUPS[-1][2]


def pin_marks(found, die, units):
    """Runs of pins of one group on one edge: (label, legend, edge, low, high) in DEF units."""
    runs = {}
    for name, (x, y) in found.items():
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        edge = min(distances, key=distances.get)
        label, legend = pin_group(name)
        runs.setdefault((label, legend, edge), []).append(y if edge in ("west", "east") else x)
    marks = []
    for (label, legend, edge), places in runs.items():
        places.sort()
        low = places[0]
        for before, after in zip(places, places[1:] + [None]):
            if after is None or after - before > PIN_RUN_GAP_UM * units:
                count = sum(1 for place in places if low <= place <= before)
                marks.append((label, legend, edge, low, before, count))
                low = after
    return marks


def main(def_path, picture, *lefs):
    sizes = lef_sizes(lefs)
    source = read(def_path)
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", source)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", source)
    if not found or not area:
        raise Fail(f"{def_path} has no UNITS or DIEAREA")
    units = float(found.group(1))
    die = db.Box(*(int(value) for value in area.groups()))
    placed = components(source, def_path, sizes, units)
    pin_places = pins(source, def_path)

    unit_of = {}
    for name in placed:
        match = UNIT.match(name)
        if match:
            unit_of[name] = match.group(1)
    if not unit_of:
        raise Fail(f"{def_path} has no cell named u_<unit>.")
    order = unit_order(set(unit_of.values()))
    rank = {unit: index for index, unit in enumerate(order)}
    # Flat cells: the clock tree and spare cells to their groups, the rest by propagation
    cell_unit = dict(unit_of)
    flat = []
    for name, (_box, block) in placed.items():
        if name in unit_of or block:
            continue
        if CLOCK_TREE.match(name):
            cell_unit[name] = "clock tree"
        elif SPARE.match(name):
            cell_unit[name] = "spare cells"
        else:
            flat.append(name)
    rounds = propagate(net_neighbours(source, def_path, unit_of, flat), cell_unit, rank)
    for name in flat:
        cell_unit.setdefault(name, "other")

    macros = {name: box for name, (box, block) in placed.items() if block}
    boxes = {}
    for name, (box, block) in placed.items():
        if not block:
            boxes.setdefault(cell_unit[name], []).append(box)
    table = statistics(boxes, units)
    table.setdefault("other", (0, 0.0, None, None, None, None))
    grey = sum(1 for name in flat if cell_unit[name] == "other")
    clock_tree = len(boxes.get("clock tree", []))
    spares = len(boxes.get("spare cells", []))

    print(f"Standard cells of {def_path} by top-level unit (a flat-named cell takes the unit most")
    print("frequent among its net neighbours, repeated until no cell changes): cells, area, area centre,")
    print("and the x range that holds the 10th to the 90th per cent of the unit's cells (cell centres)")
    print(f"{'unit':<14} {'cells':>6} {'area_um2':>10} {'x_um':>7} {'y_um':>7} {'x10_um':>7} {'x90_um':>7}")
    for unit in order + list(GROUPS) + ["other"]:
        if unit in table:
            cells, unit_area, *places = table[unit]
            places = " ".join(f"{place:>7.0f}" if cells else f"{'-':>7}" for place in places)
            print(f"{unit:<14} {cells:>6} {unit_area:>10.1f} {places}")
    total = sum(row[0] for row in table.values())
    print(f"{'total':<14} {total:>6} {sum(row[1] for row in table.values()):>10.1f}")
    print(f"flat-named cells {len(flat)}, {len(flat) - grey} given a unit in {rounds} rounds, {grey} left grey; "
          f"clock tree {clock_tree}; spare cells {spares}; macros {len(macros)}, not in the table")

    draw(picture, units, die, placed, macros, cell_unit, order, table, pin_marks(pin_places, die, units),
         (def_path, len(flat), grey, rounds))
    return 0


def spread(labels, gap):
    """Labels along one edge, (centre, extent): centres moved apart so that none overlap."""
    placed, reach = [], None
    for centre, extent in sorted(labels):
        if reach is not None and centre - extent / 2 < reach + gap:
            centre = reach + gap + extent / 2
        placed.append(centre)
        reach = centre + extent / 2
    return placed


def draw(picture, units, die, placed, macros, cell_unit, order, table, marks, notes):
    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("units")
    kinds = ["other", *GROUPS, *order, "outline", "pin", "text", "cover"]
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(order)}
    colours.update(GROUP_COLOURS)
    colours.update(other=OTHER_COLOUR, outline=TEXT_COLOUR, pin=TEXT_COLOUR, text=TEXT_COLOUR, cover=0x000000)
    um = 1 / units
    left, bottom, right, upper = die.left * um, die.bottom * um, die.right * um, die.top * um
    frame = db.DBox(left, bottom, right, upper)

    line = round(OUTLINE_UM * units)
    top.shapes(layers["outline"]).insert(ring(die.enlarged(line, line), line))
    for name, (box, block) in placed.items():
        if not block:
            top.shapes(layers[cell_unit[name]]).insert(box)
    for name, box in macros.items():
        top.shapes(layers["outline"]).insert(ring(box, line))
        lines, size = lines_fitting(name, box.width() * um, box.height() * um)
        centre = box.center()
        for number, words in enumerate(lines):
            y = centre.y * um + ((len(lines) - 1) / 2 - number) * LINE * size
            top.shapes(layers["text"]).insert(text(words, units, size, centre.x * um, y, "centre"))

    # Pins: a mark outside the edge for each run of a group's pins, its label beyond
    mark, gap = round(PIN_MARK_UM * units), 12.0
    edges = {}
    for label, _legend, edge, low, high, _count in marks:
        if edge == "west":
            top.shapes(layers["pin"]).insert(db.Box(die.left - mark - line, low - mark // 2, die.left - line,
                                                    high + mark // 2))
        elif edge == "east":
            top.shapes(layers["pin"]).insert(db.Box(die.right + line, low - mark // 2, die.right + mark + line,
                                                    high + mark // 2))
        elif edge == "north":
            top.shapes(layers["pin"]).insert(db.Box(low - mark // 2, die.top + line, high + mark // 2,
                                                    die.top + mark + line))
        else:
            top.shapes(layers["pin"]).insert(db.Box(low - mark // 2, die.bottom - mark - line, high + mark // 2,
                                                    die.bottom - line))
        lines = label.split("\n")
        width = max(text_width(words, LABEL_SIZE) for words in lines)
        height = len(lines) * LINE * LABEL_SIZE
        extent = height if edge in ("west", "east") else width
        edges.setdefault(edge, []).append(((low + high) / 2 * um, extent, lines, width, height))
    outside = PIN_MARK_UM + OUTLINE_UM + gap
    for edge, labels in edges.items():
        labels.sort(key=lambda item: item[0])
        centres = spread([(centre, extent) for centre, extent, *_ in labels], gap)
        for centre, (_place, _extent, lines, width, height) in zip(centres, labels):
            if edge == "west":
                x, y, align = left - outside, centre + (height - LINE * LABEL_SIZE) / 2, "right"
                frame += db.DPoint(x - width, y)
            elif edge == "east":
                x, y, align = right + outside, centre + (height - LINE * LABEL_SIZE) / 2, "left"
                frame += db.DPoint(x + width, y)
            elif edge == "north":
                x, y, align = centre, upper + outside + height - LINE * LABEL_SIZE / 2, "centre"
                frame += db.DPoint(x, y + LABEL_SIZE)
            else:
                x, y, align = centre, bottom - outside - LINE * LABEL_SIZE / 2, "centre"
                frame += db.DPoint(x, y - height)
            for number, words in enumerate(lines):
                top.shapes(layers["text"]).insert(
                    text(words, units, LABEL_SIZE, x, y - number * LINE * LABEL_SIZE, align))

    # Legend under the die: the units in two columns, then the notes
    def_path, flat, grey, rounds = notes
    pitch = LINE * LEGEND_SIZE
    x0 = frame.left
    column = frame.width() / 2
    y = frame.bottom - 1.5 * pitch
    for words in (def_path, "standard cells by top-level unit, with the centre (x, y) of their area in um"):
        top.shapes(layers["text"]).insert(text(words, units, LEGEND_SIZE, x0, y))
        frame += db.DPoint(x0 + text_width(words, LEGEND_SIZE), y)
        y -= pitch
    y -= 0.2 * pitch
    entries = [unit for unit in order + list(GROUPS) + ["other"] if unit in table]
    rows = (len(entries) + 1) // 2
    swatch = round(0.9 * LEGEND_SIZE * units)
    names = {unit: unit if unit != "other" else "other, no unit" for unit in entries}
    count_end = 1.5 * LEGEND_SIZE + max(text_width(name, LEGEND_SIZE) for name in names.values()) + \
        max(text_width(f" {table[unit][0]} cells", LEGEND_SIZE) for unit in entries)
    for index, unit in enumerate(entries):
        x = x0 + (index // rows) * column
        row_y = y - (index % rows) * pitch
        corner = db.Point(round(x * units), round(row_y * units) - swatch // 2)
        top.shapes(layers[unit]).insert(db.Box(corner, corner + db.Vector(swatch, swatch)))
        cells, _area, centre_x, centre_y, _x10, _x90 = table[unit]
        for string, offset, align in ((names[unit], 1.5 * LEGEND_SIZE, "left"),
                                      (f"{cells} cells", count_end, "right"),
                                      (f"({centre_x:.0f}, {centre_y:.0f})" if cells else "",
                                       count_end + LEGEND_SIZE, "left")):
            top.shapes(layers["text"]).insert(text(string, units, LEGEND_SIZE, x + offset, row_y, align))
    y -= (rows + 0.4) * pitch
    pin_counts, pin_edges = Counter(), {}
    for _label, legend, edge, _low, _high, count in marks:
        pin_counts[legend] += count
        pin_edges.setdefault(legend, set()).add(edge[0].upper())
    pin_text = ", ".join(f"{legend} {pin_counts[legend]} {' '.join(sorted(pin_edges[legend]))}"
                         for _label, _pattern, legend in PIN_GROUPS if legend in pin_counts)
    for words in (f"flat-named cells: {flat - grey} of {flat} take a unit from their net neighbours "
                  f"in {rounds} rounds, {grey} left grey",
                  f"nets of over {FANOUT_LIMIT} pins and clock nets not followed; SRAM macros outlined",
                  "clock tree buffers and spare cells are groups of their own, in no unit",
                  f"pins: {pin_text}"):
        top.shapes(layers["text"]).insert(text(words, units, LEGEND_SIZE, x0, y))
        frame += db.DPoint(x0 + text_width(words, LEGEND_SIZE), y)
        y -= pitch
    frame += db.DPoint(x0, y + pitch / 2)

    frame = frame.enlarged(30.0, 30.0)
    height = round(WIDTH_PX * frame.height() / frame.width())
    # The view draws a dot at each text's origin, above the text: black pixels over it
    for shape in top.shapes(layers["text"]).each():
        origin, size = shape.text.trans.disp, shape.text.size
        dot = round(min(0.2 * size, 1.5 * frame.width() / WIDTH_PX * units))
        top.shapes(layers["cover"]).insert(db.Box(origin.x - dot, origin.y - dot, origin.x + dot, origin.y + dot))

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    for kind in kinds:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{kinds.index(kind) + 1}/0@{index + 1}"
        properties.fill_color, properties.frame_color = colours[kind], colours[kind]
        properties.dither_pattern = 0
        properties.width = 2 if kind == "text" else 1
        view.insert_layer(view.end_layers(), properties)
    for key, value in (("background-color", "#000000"), ("grid-visible", "false"), ("apply-text-trans", "true"),
                       ("text-lazy-rendering", "false"), ("text-visible", "true")):
        view.set_config(key, value)
    view.max_hier()
    view.save_image_with_options(picture, WIDTH_PX, height, 0, 2, 0, frame, False)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(f"{__doc__}\nUsage: python3 flow/units_picture.py DEF PICTURE LEF...")
    try:
        sys.exit(main(*sys.argv[1:]))
    except Fail as error:
        print(f"UNITS PICTURE FAIL: {error}", file=sys.stderr)
        sys.exit(1)
