#!/usr/bin/env python3
"""The block's signal pins as a table (name, direction, layer, rectangle in um, edge), from
the PINS section of a DEF or the macro of a LEF abstract."""
import argparse
import re
import sys
from pathlib import Path

COLUMNS = ("name", "direction", "layer", "llx", "lly", "urx", "ury", "edge")
SUPPLY_USES = {"POWER", "GROUND"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
TOKEN = re.compile(r'"[^"]*"|\S+')

# DEF orientation: where a shape's (x, y) goes about the pin's placement point
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

# DEF pin keywords without geometry and the number of words that follow them
DEF_ATTRIBUTES = {"NET": 1, "SPECIAL": 0, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1,
                  "ANTENNAPINPARTIALMETALAREA": -1, "ANTENNAPINPARTIALMETALSIDEAREA": -1,
                  "ANTENNAPINPARTIALCUTAREA": -1, "ANTENNAPINDIFFAREA": -1, "ANTENNAMODEL": 1,
                  "ANTENNAPINGATEAREA": -1, "ANTENNAPINMAXAREACAR": -1, "ANTENNAPINMAXSIDEAREACAR": -1,
                  "ANTENNAPINMAXCUTCAR": -1}


class PinError(Exception):
    pass


class Layout:
    """Die box and pins in database units; each pin is direction, use and its shapes as
    (layer, llx, lly, urx, ury) in die coordinates. A DEF also gives each pin's status."""

    def __init__(self, path, kind, units, die):
        self.path = path
        self.kind = kind
        self.units = units
        self.die = die
        self.pins = {}
        self.status = {}

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in SUPPLY_USES}


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error.strerror}") from None


def number(word, path, what):
    try:
        return float(word)
    except ValueError:
        raise PinError(f"{path}: {what}: '{word}' is not a number") from None


def normal_box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_def(path, text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not units or not die or not section:
        raise PinError(f"{path}: no UNITS, DIEAREA or PINS section")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) != 2:
        raise PinError(f"{path}: DIEAREA is a polygon; only a rectangle is read")
    layout = Layout(path, "DEF", int(units.group(1)), normal_box(*corners[0], *corners[1]))

    for statement in section.group(2).split(";"):
        words = TOKEN.findall(statement)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise PinError(f"{path}: cannot read the pin statement '{' '.join(words[:6])}'")
        try:
            read_def_pin(layout, words[1], words[2:])
        except IndexError:
            raise PinError(f"{path}: pin {words[1]}: the statement ends too early") from None
    if len(layout.pins) != int(section.group(1)):
        raise PinError(f"{path}: PINS {section.group(1)} but {len(layout.pins)} pins read")
    return layout


def read_def_pin(layout, name, words):
    path = layout.path
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    # Every PORT has its own shapes and placement; shapes before the first PORT form one
    ports = [{"shapes": [], "place": None}]
    at = 0

    def point(index):
        if words[index] != "(" or words[index + 3] != ")":
            raise PinError(f"{path}: pin {name}: cannot read the point at '{' '.join(words[index:index + 4])}'")
        return (int(number(words[index + 1], path, name)), int(number(words[index + 2], path, name)))

    while at < len(words):
        if words[at] != "+":
            raise PinError(f"{path}: pin {name}: '{words[at]}' where a '+' was expected")
        keyword = words[at + 1] if at + 1 < len(words) else ""
        at += 2
        if keyword == "DIRECTION":
            pin["direction"] = words[at]
            at += 1
        elif keyword == "USE":
            pin["use"] = words[at]
            at += 1
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            ports[-1]["shapes"].append((layer, point(at), point(at + 4)))
            at += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            ports[-1]["place"] = (keyword, point(at), words[at + 4])
            at += 5
        elif keyword in ("POLYGON", "VIA"):
            raise PinError(f"{path}: pin {name} has a {keyword} shape; only LAYER rectangles are read")
        elif keyword in DEF_ATTRIBUTES:
            count = DEF_ATTRIBUTES[keyword]
            if count < 0:
                while at < len(words) and words[at] != "+":
                    at += 1
            else:
                at += count
        else:
            raise PinError(f"{path}: pin {name}: keyword '+ {keyword}' is not known")

    statuses = set()
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise PinError(f"{path}: pin {name} has a shape but no placement")
        status, (px, py), orient = port["place"]
        if orient not in ORIENTS:
            raise PinError(f"{path}: pin {name}: orientation '{orient}' is not known")
        turn = ORIENTS[orient]
        for layer, (x0, y0), (x1, y1) in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            pin["shapes"].append((layer, *normal_box(px + ax, py + ay, px + bx, py + by)))
        statuses.add(status)
    if name in layout.pins:
        raise PinError(f"{path}: pin {name} appears twice")
    layout.pins[name] = pin
    layout.status[name] = "/".join(sorted(statuses)) or "UNPLACED"


def read_lef(path, text):
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    scale = int(units.group(1)) if units else 1000
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise PinError(f"{path}: {len(macros)} macros; an abstract of one block is read")
    macro, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise PinError(f"{path}: macro {macro} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    dbu = lambda word: round(number(word, path, macro) * scale)
    shift = (dbu(origin.group(1)), dbu(origin.group(2))) if origin else (0, 0)
    layout = Layout(path, "LEF", scale, (0, 0, dbu(size.group(1)), dbu(size.group(2))))

    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        if direction:
            pin["direction"] = direction.group(1)
        if use:
            pin["use"] = use.group(1)
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.M | re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words or words[0] == "CLASS":
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    values = [word for word in words[1:] if word != "MASK"]
                    if words[1] == "MASK":
                        values = values[1:]
                    if len(values) != 4:
                        raise PinError(f"{path}: pin {name}: cannot read '{statement.strip()}'")
                    x0, y0, x1, y1 = (dbu(value) for value in values)
                    pin["shapes"].append((layer, *normal_box(x0 + shift[0], y0 + shift[1],
                                                             x1 + shift[0], y1 + shift[1])))
                else:
                    raise PinError(f"{path}: pin {name}: only LAYER and RECT are read, not '{statement.strip()}'")
        layout.pins[name] = pin
    if len(layout.pins) != len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.M)):
        raise PinError(f"{path}: a PIN of macro {macro} has no matching END")
    return layout


def read_layout(path):
    text = read_text(path)
    if re.search(r"^\s*DESIGN\s+\S+\s*;", text[:4096], re.M):
        return read_def(path, text)
    if re.search(r"^\s*MACRO\s+\S+", text, re.M):
        return read_lef(path, text)
    raise PinError(f"{path}: neither a DEF nor a LEF abstract")


def edge_of(box, die):
    llx, lly, urx, ury = box
    sides = [side for side, touches in (("west", llx == die[0]), ("east", urx == die[2]),
                                        ("south", lly == die[1]), ("north", ury == die[3])) if touches]
    return sides[0] if len(sides) == 1 else ""


def rows_of(layout):
    """Table rows in database units: one a shape of every signal pin."""
    rows = []
    for name, pin in layout.signal_pins().items():
        if pin["direction"] not in DIRECTIONS:
            raise PinError(f"{layout.path}: pin {name} has no direction")
        if not pin["shapes"]:
            raise PinError(f"{layout.path}: pin {name} has no shape")
        for layer, *box in pin["shapes"]:
            edge = edge_of(box, layout.die)
            if not edge:
                raise PinError(f"{layout.path}: pin {name} on {layer} does not lie on exactly one die edge")
            rows.append((name, pin["direction"], layer, *box, edge))
    return sorted(rows, key=lambda row: (natural(row[0]), row[2:7]))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def um(value, units):
    return f"{value / units:.3f}"


def write_table(rows, units, out, source):
    out.write(f"# Generated by scripts/pin_table.py from {source}; do not edit by hand. Rectangles in um.\n")
    out.write("\t".join(COLUMNS) + "\n")
    for name, direction, layer, llx, lly, urx, ury, edge in rows:
        out.write("\t".join([name, direction, layer, *(um(v, units) for v in (llx, lly, urx, ury)), edge]) + "\n")


def read_table(path, units=1000):
    """Rows of a table in database units, as rows_of gives them."""
    rows = []
    lines = read_text(path).splitlines()
    body = [(index, line) for index, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not body or tuple(body[0][1].split("\t")) != COLUMNS:
        raise PinError(f"{path}: the first line after the comments must name the columns {' '.join(COLUMNS)}")
    for line_number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise PinError(f"{path}:{line_number}: {len(fields)} fields, not {len(COLUMNS)}")
        name, direction, layer, *box, edge = fields
        values = [number(value, path, f"line {line_number}") * units for value in box]
        if any(abs(value - round(value)) > 1e-6 for value in values):
            raise PinError(f"{path}:{line_number}: a rectangle off the database grid of 1/{units} um")
        rows.append((name, direction, layer, *(round(value) for value in values), edge))
    return rows


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        usage="%(prog)s LAYOUT [--source TEXT] [-o TABLE]; the committed table comes from release 1.2's "
              "routed layout, /var/cache/rel12/eco1/7_eco1.def, which 'make eco1' at commit 9b67ef1 "
              "builds again as build/eco1/7_eco1.def")
    parser.add_argument("layout", help="DEF, or LEF abstract of the block")
    parser.add_argument("--source", help="what the comment line names as the layout (default: its path)")
    parser.add_argument("-o", "--out", help="table to write (default: standard output)")
    args = parser.parse_args()
    try:
        layout = read_layout(args.layout)
        rows = rows_of(layout)
    except PinError as error:
        print(f"pin_table: ERROR: {error}", file=sys.stderr)
        return 2
    source = args.source or args.layout
    if args.out:
        with open(args.out, "w") as out:
            write_table(rows, layout.units, out, source)
    else:
        write_table(rows, layout.units, sys.stdout, source)
    print(f"pin_table: {len(rows)} rows from {len(layout.signal_pins())} signal pins of {args.layout}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
