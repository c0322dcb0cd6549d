#!/usr/bin/env python3
"""Nets whose wiring differs between a base DEF and a changed DEF of the same block, NETS and
SPECIALNETS apart: connections, wires, vias and patches added and removed by layer, and the
change of wire length. Wiring is compared as a set of shapes per net, so the order of the
route statements and the way a straight wire is cut into pieces do not count."""
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TECH_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FILL_SHAPES = {"DRCFILL", "FILLWIRE", "FILLWIREOPC"}
# Net keywords that carry no geometry; their words run to the next "+"
ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "NONDEFAULTRULE", "SHIELDNET",
              "XTALK", "FREQUENCY", "VOLTAGE", "FIXEDBUMP", "WIREDLOGIC", "PROPERTY"}
PATHS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TOKEN = re.compile(r'"[^"]*"|\S+')


class DefError(Exception):
    pass


class Technology:
    def __init__(self):
        self.routing, self.cut = set(), set()
        self.vias = {}  # name: (bottom metal, cut, top metal)

    def read_lef(self, path):
        text = read_text(path)
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M | re.I)
            if kind and kind.group(1).upper() == "ROUTING":
                self.routing.add(name)
            elif kind and kind.group(1).upper() == "CUT":
                self.cut.add(name)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            self.add_via(name, re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M | re.I))

    def add_via(self, name, layers):
        ordered = list(dict.fromkeys(layers))
        cuts = [layer for layer in ordered if layer in self.cut]
        metals = [layer for layer in ordered if layer in self.routing]
        if not cuts and len(ordered) == 3:
            metals, cuts = [ordered[0], ordered[2]], [ordered[1]]
        if len(metals) == 2 and len(cuts) == 1:
            self.vias[name] = (metals[0], cuts[0], metals[1])

    def via_label(self, name):
        return self.vias[name][1] if name in self.vias else name


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}") from None


class Net:
    def __init__(self, name, line):
        self.name, self.line = name, line
        self.connections = set()
        self.attributes = {}
        self.rule = ""
        self.wires = []  # (key, x1, y1, x2, y2, ext1, ext2)
        self.shapes = set()  # vias, patches and polygons
        self.length = 0.0

    def normalize(self, units):
        """Wires of one kind on one track are joined where they touch or overlap."""
        plain, tracks, points = [], defaultdict(list), []
        for key, x1, y1, x2, y2, ext1, ext2 in self.wires:
            if (x2, y2) < (x1, y1):
                x1, y1, x2, y2, ext1, ext2 = x2, y2, x1, y1, ext2, ext1
            if ext1 is not None or ext2 is not None or (x1 != x2 and y1 != y2):
                plain.append(("wire", key, x1, y1, x2, y2, ext1, ext2))
            elif (x1, y1) == (x2, y2):
                points.append((key, x1, y1))
            elif y1 == y2:
                tracks[key, "h", y1].append((x1, x2))
            else:
                tracks[key, "v", x1].append((y1, y2))
        joined = defaultdict(list)
        for (key, axis, at), spans in tracks.items():
            spans.sort()
            merged = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            joined[key, axis, at] = merged
            for low, high in merged:
                ends = (low, at, high, at) if axis == "h" else (at, low, at, high)
                plain.append(("wire", key, *ends, None, None))
        # A wire of no length inside a longer one of its kind adds no shape
        for key, x, y in points:
            if not any(low <= x <= high for low, high in joined.get((key, "h", y), ())) and \
                    not any(low <= y <= high for low, high in joined.get((key, "v", x), ())):
                plain.append(("wire", key, x, y, x, y, None, None))
        self.length = sum(math.hypot(shape[4] - shape[2], shape[5] - shape[3]) for shape in plain) / units
        self.shapes |= set(plain)
        self.wires = []


class Reader:
    """Reads the NETS and SPECIALNETS sections of one DEF; any statement it can't follow stops it."""

    def __init__(self, path, technology):
        self.path, self.technology = path, technology
        self.units = None
        self.sections = {}

    def fail(self, line, message):
        raise DefError(f"{self.path}:{line}: {message}: {self.lines[line - 1].strip()[:120]}")

    def read(self):
        self.lines = read_text(self.path).splitlines()
        section, declared, tokens, numbers = None, 0, [], []
        via_section = False
        for number, text in enumerate(self.lines, 1):
            stripped = text.strip()
            if section is None:
                if stripped.startswith("UNITS"):
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", stripped)
                    if not match:
                        self.fail(number, "unreadable units")
                    self.units = int(match.group(1))
                elif re.match(r"VIAS \d+ ;$", stripped):
                    via_section, tokens, numbers = True, [], []
                elif stripped == "END VIAS":
                    via_section = False
                elif via_section:
                    tokens += stripped.split()
                    if tokens and tokens[-1] == ";":
                        self.read_via(tokens)
                        tokens = []
                else:
                    match = re.match(r"(SPECIALNETS|NETS) (\d+) ;$", stripped)
                    if match:
                        section, declared, tokens, numbers = match.group(1), int(match.group(2)), [], []
                        if section in self.sections:
                            self.fail(number, f"a second {section} section")
                        if self.units is None:
                            self.fail(number, "no UNITS DISTANCE MICRONS before the nets")
                        self.sections[section] = {}
                continue
            if stripped == f"END {section}":
                if tokens:
                    self.fail(numbers[0], "statement without its closing ';'")
                found = len(self.sections[section])
                if found != declared:
                    self.fail(number, f"{section} declares {declared} nets but holds {found}")
                section = None
                continue
            if not stripped or stripped.startswith("#"):
                continue
            words = TOKEN.findall(text) if '"' in text else stripped.split()
            for word in words:
                tokens.append(word)
                numbers.append(number)
                if word == ";":
                    net = self.statement(tokens, numbers, section == "SPECIALNETS")
                    if net.name in self.sections[section]:
                        self.fail(numbers[0], f"net {net.name} appears twice")
                    self.sections[section][net.name] = net
                    tokens, numbers = [], []
        if section is not None:
            raise DefError(f"{self.path}: the file ends inside {section}")
        if "NETS" not in self.sections:
            raise DefError(f"{self.path}: no NETS section")
        return self

    def read_via(self, tokens):
        name = tokens[1] if len(tokens) > 1 and tokens[0] == "-" else None
        layers = []
        for at, word in enumerate(tokens):
            if word == "LAYERS":
                layers += tokens[at + 1:at + 4]
            elif word in ("RECT", "POLYGON") and at + 1 < len(tokens):
                layers.append(tokens[at + 1])
        if name:
            self.technology.add_via(name, layers)

    # Statement of one net, from "-" to ";"
    def statement(self, tokens, numbers, special):
        self.tokens, self.numbers, self.at = tokens, numbers, 0
        self.expect("-")
        net = Net(self.take("net name"), numbers[0])
        while self.peek() in ("(", "MUSTJOIN"):
            if self.peek() == "MUSTJOIN":
                self.at += 1
            self.expect("(")
            component, pin = self.take("component"), self.take("pin")
            if self.peek() == "+":
                self.expect("+")
                self.expect("SYNTHESIZED")
            self.expect(")")
            if component == "*" and not special:
                self.error("'*' connection outside SPECIALNETS")
            net.connections.add((component, pin))
        while self.peek() == "+":
            self.at += 1
            keyword = self.take("net keyword")
            if keyword in PATHS or (special and keyword == "SHIELD"):
                if keyword == "SHIELD":
                    self.take("shield net")
                self.route(net, special)
                while self.peek() == "NEW":
                    self.at += 1
                    self.route(net, special)
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                self.special_shape(net, keyword)
            elif keyword in ATTRIBUTES:
                words = []
                while self.peek() not in ("+", ";"):
                    words.append(self.take("value"))
                net.attributes[keyword] = " ".join(words)
                if keyword == "NONDEFAULTRULE":
                    net.rule = " ".join(words)
            else:
                self.at -= 1
                self.error(f"unknown or unsupported net keyword '+ {keyword}'")
        if self.peek() != ";" or self.at != len(tokens) - 1:
            self.error(f"unexpected '{self.peek()}'")
        net.normalize(self.units)
        return net

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ";"

    def take(self, what):
        word = self.peek()
        if word == ";":
            self.error(f"';' where a {what} belongs")
        self.at += 1
        return word

    def expect(self, word):
        if self.peek() != word:
            self.error(f"'{word}' expected, found '{self.peek()}'")
        self.at += 1

    def integer(self, what):
        word = self.take(what)
        if not re.fullmatch(r"-?\d+", word):
            self.at -= 1
            self.error(f"{what} is not an integer: '{word}'")
        return int(word)

    def error(self, message):
        self.fail(self.numbers[min(self.at, len(self.numbers) - 1)], message)

    def layer(self, word):
        if self.technology.routing and word not in self.technology.routing:
            self.at -= 1
            self.error(f"'{word}' is not a routing layer of the LEF")
        return word

    def point(self, last):
        self.expect("(")
        values = []
        while self.peek() != ")":
            values.append(self.take("coordinate"))
        self.expect(")")
        if len(values) not in (2, 3):
            self.error(f"a point has {len(values)} values")
        result = []
        for index, word in enumerate(values[:2]):
            if word == "*":
                if last is None:
                    self.error("'*' in the first point of a path")
                result.append(last[index])
            elif re.fullmatch(r"-?\d+", word):
                result.append(int(word))
            else:
                self.error(f"coordinate is not an integer: '{word}'")
        extension = None
        if len(values) == 3:
            if not re.fullmatch(r"-?\d+", values[2]):
                self.error(f"extension is not an integer: '{values[2]}'")
            extension = int(values[2])
        return tuple(result), extension

    def via(self, net, name, layer, place, mask, orient="N", array=()):
        vias = self.technology.vias
        if vias and name not in vias:
            self.at -= 1
            self.error(f"'{name}' is neither a via of the LEF or VIAS nor a route keyword")
        net.shapes.add(("via", name, *place, *place, orient, mask, array))
        if name not in vias:
            return None
        bottom, _, top = vias[name]
        if layer not in (bottom, top):
            self.at -= 1
            self.error(f"via {name} does not reach {layer}")
        return top if layer == bottom else bottom

    # One ROUTED/NEW path of a net
    def route(self, net, special):
        layer = self.layer(self.take("layer"))
        style = 0
        if special:
            width, shape = self.integer("route width"), ""
            while self.peek() == "+" and self.tokens[self.at + 1] in ("SHAPE", "STYLE", "MASK"):
                self.at += 2
                if self.tokens[self.at - 1] == "SHAPE":
                    shape = self.take("shape type")
                else:
                    style = self.integer("style or mask")
            kind = (width, shape)
        else:
            rule = net.rule
            if self.peek() == "TAPER":
                self.at, rule = self.at + 1, ""
            elif self.peek() == "TAPERRULE":
                self.at += 1
                rule = self.take("taper rule")
            if self.peek() == "STYLE":
                self.at += 1
                style = self.integer("style")
            kind = (rule,)
        last, last_extension, mask = None, None, 0
        while self.peek() not in ("NEW", "+", ";"):
            word = self.peek()
            if word == "MASK":
                self.at += 1
                mask = self.integer("mask")
                continue
            if word in ("(", "VIRTUAL"):
                if word == "VIRTUAL":
                    if special:
                        self.error("VIRTUAL in a special path")
                    self.at += 1
                here, extension = self.point(last)
                # A virtual point has no wire from the point before it
                if last is not None and word == "(":
                    if layer is None:
                        self.error("the layer after the via is unknown; give the via's LEF with --lef")
                    net.wires.append(((layer, *kind, style, mask), *last, *here, last_extension, extension))
                last, last_extension = here, extension
            elif last is None:
                self.error(f"'{word}' before the first point of a path")
            elif word == "RECT":
                if special:
                    self.error("RECT inside a special path")
                self.at += 1
                self.expect("(")
                box = [self.integer("patch offset") for _ in range(4)]
                self.expect(")")
                x1, y1, x2, y2 = last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]
                net.shapes.add(("rect", (layer, mask), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                name = self.take("via")
                if not re.fullmatch(r"[A-Za-z_][\w.$\[\]/-]*", name):
                    self.at -= 1
                    self.error(f"'{name}' is not a via name")
                orient, array = "N", ()
                if not special and self.peek() in ORIENTS:
                    orient = self.take("orientation")
                if special and self.peek() == "DO":
                    self.at += 1
                    columns = self.integer("columns")
                    self.expect("BY")
                    rows = self.integer("rows")
                    self.expect("STEP")
                    array = (columns, rows, self.integer("step"), self.integer("step"))
                layer = self.via(net, name, layer, last, mask, orient, array)
            mask = 0

    def special_shape(self, net, keyword):
        name = self.take("layer or via")
        mask = 0
        if self.peek() == "+" and self.tokens[self.at + 1] == "MASK":
            self.at += 2
            mask = self.integer("mask")
        if keyword == "VIA":
            orient = self.take("orientation") if self.peek() in ORIENTS else "N"
            while self.peek() == "(":
                place, _ = self.point(None)
                if self.technology.vias and name not in self.technology.vias:
                    self.error(f"'{name}' is not a via of the LEF or VIAS")
                net.shapes.add(("via", name, *place, *place, orient, mask, ()))
            return
        self.layer(name)
        corners = []
        while self.peek() == "(":
            corners.append(self.point(corners[-1] if corners else None)[0])
        if keyword == "RECT":
            if len(corners) != 2:
                self.error("+ RECT needs two points")
            (x1, y1), (x2, y2) = corners
            net.shapes.add(("rect", (name, mask), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            if len(corners) < 3:
                self.error("+ POLYGON needs three points or more")
            start = corners.index(min(corners))
            forward = corners[start:] + corners[:start]
            backward = [forward[0]] + forward[1:][::-1]
            outline = min(tuple(forward), tuple(backward))
            xs, ys = [x for x, _ in corners], [y for _, y in corners]
            net.shapes.add(("polygon", (name, mask), min(xs), min(ys), max(xs), max(ys), outline))


def layer_of(shape, technology):
    if shape[0] == "via":
        return technology.via_label(shape[1])
    return shape[1][0]


def layers_touched(shape, technology):
    if shape[0] == "via" and shape[1] in technology.vias:
        return set(technology.vias[shape[1]])
    return {layer_of(shape, technology)}


def box(shape):
    return shape[2:6]


def gap(one, other):
    ax1, ay1, ax2, ay2 = one
    bx1, by1, bx2, by2 = other
    return math.hypot(max(bx1 - ax2, ax1 - bx2, 0), max(by1 - ay2, ay1 - by2, 0))


class Difference:
    def __init__(self, name, before, after, technology, units):
        self.name = name
        self.status = "added" if before is None else "removed" if after is None else "changed"
        old = before.shapes if before else set()
        new = after.shapes if after else set()
        self.added, self.removed = new - old, old - new
        self.pins_added = sorted((after.connections if after else set()) - (before.connections if before else set()))
        self.pins_removed = sorted((before.connections if before else set()) - (after.connections if after else set()))
        self.attributes = {key for key in ((before.attributes if before else {}).keys() | (after.attributes if after else {}).keys())
                           if (before.attributes.get(key) if before else None) != (after.attributes.get(key) if after else None)}
        self.length_before = before.length if before else 0.0
        self.length_after = after.length if after else 0.0
        self.use = (after or before).attributes.get("USE", "")
        self.by_layer = defaultdict(lambda: [0, 0])
        self.counts = Counter()
        for sign, shapes in ((0, self.added), (1, self.removed)):
            for shape in shapes:
                self.by_layer[layer_of(shape, technology)][sign] += 1
                self.counts[shape[0], sign] += 1
        self.cause, self.nearest = "", None
        self.units = units

    @property
    def wiring_differs(self):
        return bool(self.added or self.removed)

    @property
    def pins_changed(self):
        return bool(self.pins_added or self.pins_removed)

    def layers(self):
        return " ".join(sorted(self.by_layer))

    def layer_detail(self):
        return " ".join(f"{layer}:+{plus}-{minus}" for layer, (plus, minus) in sorted(self.by_layer.items()))


def differences(base, changed, section, technology, units):
    old, new = base.sections.get(section, {}), changed.sections.get(section, {})
    found = []
    for name in sorted(old.keys() | new.keys()):
        one = Difference(name, old.get(name), new.get(name), technology, units)
        if one.wiring_differs or one.pins_changed or one.status != "changed":
            found.append(one)
    return found


def classify(found, technology, units, reach, special):
    """Causes, first that applies: added, removed (or renamed), connections, fill, and for a
    net that only moved, the distance to the nearest changed shape of a rewired net."""
    gone = {frozenset(one.removed): one.name for one in found if one.status == "removed" and one.removed}
    come = {frozenset(one.added): one.name for one in found if one.status == "added" and one.added}
    primary = []
    for one in found:
        if one.status == "added":
            twin = gone.get(frozenset(one.added)) if one.added else None
            one.cause = f"renamed from {twin}" if twin else "net added"
        elif one.status == "removed":
            twin = come.get(frozenset(one.removed)) if one.removed else None
            one.cause = f"renamed to {twin}" if twin else "net removed"
        elif one.pins_changed:
            one.cause = "connections changed" if one.wiring_differs else "connections changed, wiring kept"
        elif special and all(shape[0] == "wire" and shape[1][2] in FILL_SHAPES for shape in one.added | one.removed):
            one.cause = "fill"
        if one.cause and one.wiring_differs:
            primary.append(one)

    # Grid of the rewired nets' changed shapes, cells of the reach
    cell = max(reach, 1.0) * units
    grid = defaultdict(list)
    for one in primary:
        for shape in one.added | one.removed:
            x1, y1, x2, y2 = box(shape)
            for i in range(int(x1 // cell) - 1, int(x2 // cell) + 2):
                for j in range(int(y1 // cell) - 1, int(y2 // cell) + 2):
                    grid[i, j].append((one.name, shape))
    for one in found:
        if one.cause or not one.wiring_differs:
            continue
        best = None
        for shape in one.added | one.removed:
            x1, y1, x2, y2 = box(shape)
            mine = layers_touched(shape, technology)
            for i in range(int(x1 // cell), int(x2 // cell) + 1):
                for j in range(int(y1 // cell), int(y2 // cell) + 1):
                    for name, other in grid.get((i, j), ()):
                        if name == one.name or not mine & layers_touched(other, technology):
                            continue
                        distance = gap(box(shape), box(other)) / units
                        if best is None or distance < best[0]:
                            best = (distance, name, layer_of(shape, technology))
        if best and best[0] <= reach:
            one.nearest = best
            one.cause = "moved beside a rewired net"
        else:
            one.cause = f"wiring changed, no rewired net within {reach:g} um"
    return found


def plain(name):
    return name.replace("\\", "")


def table(found, listed):
    header = ["net", "status", "use", "pins", "layers changed", "+wires", "-wires", "+vias", "-vias",
              "+rects", "-rects", "length um", "cause"] + (["listed"] if listed is not None else [])
    rows = []
    for one in found:
        if not one.wiring_differs:
            continue
        cause = one.cause + (f" ({one.nearest[1]}, {one.nearest[0]:.2f} um on {one.nearest[2]})" if one.nearest else "")
        rows.append([one.name, one.status, one.use.lower() or "-", "y" if one.pins_changed else "n", one.layers(),
                     f"{one.counts['wire', 0]}", f"{one.counts['wire', 1]}", f"{one.counts['via', 0]}",
                     f"{one.counts['via', 1]}", f"{one.counts['rect', 0] + one.counts['polygon', 0]}",
                     f"{one.counts['rect', 1] + one.counts['polygon', 1]}",
                     f"{one.length_after - one.length_before:+.2f}", cause]
                    + (["y" if plain(one.name) in listed else "n"] if listed is not None else []))
    totals = ["total", f"{len(rows)}", "", f"{sum(1 for one in found if one.wiring_differs and one.pins_changed)}", ""]
    for kind, sign in (("wire", 0), ("wire", 1), ("via", 0), ("via", 1)):
        totals.append(f"{sum(one.counts[kind, sign] for one in found)}")
    for sign in (0, 1):
        totals.append(f"{sum(one.counts['rect', sign] + one.counts['polygon', sign] for one in found)}")
    totals += [f"{sum(one.length_after - one.length_before for one in found if one.wiring_differs):+.2f}", ""]
    if listed is not None:
        totals.append(f"{sum(1 for one in found if one.wiring_differs and plain(one.name) in listed)}")
    widths = [max(len(row[index]) for row in [header, totals] + rows) for index in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.append("  ".join("-" * width for width in widths))
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(totals, widths)).rstrip())
    return lines


def tsv_rows(section, found, listed):
    for one in found:
        yield [section, one.name, one.status, one.use, "y" if one.wiring_differs else "n",
               "y" if one.pins_changed else "n",
               " ".join(f"{c}/{p}" for c, p in one.pins_added), " ".join(f"{c}/{p}" for c, p in one.pins_removed),
               one.layers(), one.layer_detail(),
               *(str(one.counts[kind, sign]) for kind in ("wire", "via", "rect", "polygon") for sign in (0, 1)),
               f"{one.length_before:.3f}", f"{one.length_after:.3f}", f"{one.length_after - one.length_before:+.3f}",
               " ".join(sorted(one.attributes)), one.cause,
               one.nearest[1] if one.nearest else "", f"{one.nearest[0]:.3f}" if one.nearest else "",
               ("y" if plain(one.name) in listed else "n") if listed is not None else ""]


TSV_HEADER = ["section", "net", "status", "use", "wiring_differs", "pins_changed", "pins_added", "pins_removed",
              "layers", "by_layer", "wires_added", "wires_removed", "vias_added", "vias_removed", "rects_added",
              "rects_removed", "polygons_added", "polygons_removed", "length_before_um", "length_after_um",
              "length_change_um", "attributes_changed", "cause", "nearest_rewired_net", "nearest_um", "listed"]


def read_listed(path):
    names = set()
    for line in read_text(path).splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            names.add(plain(words[0]))
    if not names:
        raise DefError(f"{path}: no net names")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF before the change")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--lef", action="append", help=f"LEF with layers and vias, once each (default {TECH_LEF})")
    parser.add_argument("--listed", help="nets that the change meant to rewire, one name first on each line")
    parser.add_argument("--reach", type=float, default=2.0,
                        help="um from a rewired net's changed shape within which a moved net counts as its neighbour")
    parser.add_argument("--tsv", help="write the per-net rows here")
    parser.add_argument("--report", help="write the text report here as well")
    args = parser.parse_args()

    try:
        technology = Technology()
        for lef in args.lef or [TECH_LEF]:
            technology.read_lef(lef)
        if not technology.routing or not technology.vias:
            raise DefError("the LEF gives no routing layers or no vias")
        listed = read_listed(args.listed) if args.listed else None
        base = Reader(args.base, technology).read()
        changed = Reader(args.changed, technology).read()
    except DefError as error:
        print(f"def_wiring_diff: ERROR: {error}", file=sys.stderr)
        return 2
    if base.units != changed.units:
        print(f"def_wiring_diff: ERROR: DEF units differ ({base.units} and {changed.units} per um)", file=sys.stderr)
        return 2
    units = base.units

    lines = [f"Wiring of {args.changed} against {args.base} ({units} DEF units per um)", ""]
    rows, causes = [], Counter()
    for section in ("NETS", "SPECIALNETS"):
        if section not in base.sections or section not in changed.sections:
            lines += [f"{section}: absent from {'the base' if section not in base.sections else 'the change'}", ""]
        found = classify(differences(base, changed, section, technology, units), technology, units, args.reach,
                         section == "SPECIALNETS")
        wired = [one for one in found if one.wiring_differs]
        old, new = base.sections.get(section, {}), changed.sections.get(section, {})
        lines.append(f"{section}: {len(wired)} nets differ in wiring ({len(old)} nets before, {len(new)} after; "
                     f"{sum(one.status == 'added' for one in wired)} added, "
                     f"{sum(one.status == 'removed' for one in wired)} removed, "
                     f"{sum(one.status == 'changed' and one.pins_changed for one in wired)} with changed pins, "
                     f"{sum(one.status == 'changed' and not one.pins_changed for one in wired)} with the same pins)")
        if wired:
            lines += ["", *table(found, listed), "", "Shapes added and removed by layer"]
            layers = defaultdict(lambda: [0, 0])
            for one in wired:
                for layer, (plus, minus) in one.by_layer.items():
                    layers[layer][0] += plus
                    layers[layer][1] += minus
            lines += [f"  {layer:<12} +{plus:<6} -{minus}" for layer, (plus, minus) in sorted(layers.items())]
        kept = [one.name for one in found if not one.wiring_differs]
        if kept:
            lines += ["", f"{section}: connections or presence differ but wiring does not: {' '.join(kept)}"]
        if listed is not None and section == "NETS":
            differing = {plain(one.name) for one in wired}
            missing = sorted(listed - differing)
            lines += ["", f"Listed nets: {len(listed)}; wiring differs for {len(listed & differing)}, "
                          f"not for {len(missing)}{': ' + ' '.join(missing) if missing else ''}; "
                          f"differing nets not listed: {len(differing - listed)}"]
        causes.update((section, re.sub(r" (from|to) \S+$", "", one.cause)) for one in found)
        rows += tsv_rows(section, found, listed)
        lines.append("")

    lines.append("Nets by cause")
    width = max([len(cause) for _, cause in causes] + [5])
    for (section, cause), count in sorted(causes.items()):
        lines.append(f"  {section:<12} {cause:<{width}} {count:>6}")
    if not causes:
        lines.append("  none: the two layouts have the same wiring")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    try:
        if args.report:
            Path(args.report).write_text(text)
        if args.tsv:
            Path(args.tsv).write_text("\n".join("\t".join(row) for row in [TSV_HEADER] + rows) + "\n")
    except OSError as error:
        print(f"def_wiring_diff: ERROR: cannot write: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
