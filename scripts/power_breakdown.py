#!/usr/bin/env python3
"""Where the power of each bench power run goes: the clock trees, each unit's flops, clock
gates and logic, hold cells by class, spares, ties, fill and the SRAM macros, with the
glitch share when timed reports stand beside the zero-delay ones."""
import argparse
import fnmatch
import json
import math
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gating_share  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACRO_LIBS = [KIT / "sg13g2_sram/lib" / f"{name}_typ_1p20V_25C.lib" for name in (
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
)]

STATES = [
    ("workload", "full load (MOD)"),
    ("cw", "carrier held (CW)"),
    ("listen", "carrier off, listening"),
]
FULL_LOAD = "workload"
LISTEN = "listen"
CLOCK_PORTS = ["dsp_clk", "apb_clk"]
TRANSMIT_UNITS = {"u_encoder", "u_mask_fir", "u_halfband", "u_cic", "u_mixer", "u_predist", "u_capture"}
ENERGY_UNIT = "u_energy"
MAX_UNATTRIBUTED = 0.05
SUM_TOLERANCE = 0.001
# Groups of a stage's logic below this are summed in one line
SMALL_W = 1e-6

# Names as the flow gives them (flow/settings.tcl, scripts/hold_buffers.tcl)
SPARE_PREFIX = "spare_"
HOLD_NAME = re.compile(r"^hold[0-9]+$")
DELAY_MASTER = re.compile(r"^sg13g2_dly")
SYNC_FIRST = re.compile(r"\.meta\$_")
SCAN_PORTS = re.compile(r"^(scan_in\[\d+\]|scan_en|test_mode)$")
RESET_PORTS = {"dsp_rst_n", "apb_rst_n"}
ADC_PORT = re.compile(r"^adc_")
TIE_MASTERS = {"sg13g2_tiehi", "sg13g2_tielo"}
# The kit has no tap cells: its fill and decap cells and the antenna diodes draw no power
NO_POWER_MASTER = re.compile(r"^sg13g2_(fill|decap|antenna)")
# Endpoint classes in the order flow/endpoint_class.tcl tries them
HOLD_CLASSES = ["SRAM inputs", "ADC inputs", "SRAM outputs", "scan", "crossings",
                "register to register", "other"]

SPARE = "spare cells"
SCAN = "scan and test control"
CONTROL_PINS = {"RESET_B", "SCD", "SCE"}


RULE = (
    "A cell whose name synthesis kept (u_<unit>.*) belongs to that unit, spare_* cells to the "
    "spares. A flat-named cell is placed by the registers, clock gates, macros and ports it lies "
    "between, walking through combinational cells to its fan-in (start points) and its fan-out "
    "(endpoints on D, GATE and macro pins; reset and scan pins count only when no data pin is "
    "reached). In order: a cell fed only from scan_en, test_mode and scan_in goes to the scan and "
    "test control group; one whose two sides share exactly one unit goes to it; one whose fan-out holds a "
    "single unit goes to that unit; one whose fan-out reaches only ports goes to its fan-in's unit "
    "(the one with the most registers if several); one fed by a single unit that fans out to "
    "several others (a distribution tree, such as the resets or the NCO's outputs) goes to the "
    "feeding unit; else the unit with the most fan-out registers, among those on both sides if "
    "any. Clock buffers go to the clock tree they sit in, flat-named clock gates to the unit of "
    "the nearest named gate above them, hold cells to their class. A cell with no unit on either "
    "side stays unattributed."
)


class BreakdownError(Exception):
    pass


# Netlist

TOKEN = re.compile(r"\\\S+|\.\w+|[(){},]|[^\s(){},]+")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def connections(text, instance):
    """Pin to net of one instance's port list, buses bit by bit."""
    tokens = TOKEN.findall(text)
    pins = {}
    i = 0
    while i < len(tokens):
        pin = tokens[i]
        if pin == ",":
            i += 1
            continue
        if not pin.startswith(".") or i + 1 >= len(tokens) or tokens[i + 1] != "(":
            raise BreakdownError(f"netlist: unparsed connection near '{pin}' of {instance}")
        i += 2
        nets = []
        if tokens[i] == "{":
            i += 1
            while tokens[i] != "}":
                if tokens[i] != ",":
                    nets.append(tokens[i])
                i += 1
            i += 1
        elif tokens[i] != ")":
            nets.append(tokens[i])
            i += 1
        if tokens[i] != ")":
            raise BreakdownError(f"netlist: unparsed connection of {instance} pin {pin}")
        i += 1
        for net in nets:
            if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", net):
                raise BreakdownError(f"netlist: constant {net} on {instance} pin {pin}")
        if len(nets) == 1:
            pins[pin[1:]] = name_of(nets[0])
        else:
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin[1:]}[{bit}]"] = name_of(net)
    return pins


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise BreakdownError(f"netlist {path}: {error}")
    instances = {}
    ports = {}
    modules = 0
    head = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    declaration = re.compile(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("module"):
            modules += 1
            if modules > 1:
                raise BreakdownError(f"netlist {path}: more than one module; a flat netlist is needed")
            continue
        if statement.startswith("wire"):
            continue
        if statement.startswith(("input", "output", "inout")):
            match = declaration.match(statement)
            if match is None:
                raise BreakdownError(f"netlist {path}: unparsed declaration '{statement[:80]}'")
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = head.match(statement)
        if match is None:
            raise BreakdownError(f"netlist {path}: unparsed statement '{statement[:80]}'")
        master, name, body = match.groups()
        name = name_of(name)
        if name in instances:
            raise BreakdownError(f"netlist {path}: instance {name} twice")
        try:
            instances[name] = (master, connections(body, name))
        except IndexError:
            raise BreakdownError(f"netlist {path}: unterminated port list of {name}")
    if not instances:
        raise BreakdownError(f"netlist {path}: no instances")
    return instances, ports


def macro_pins(paths):
    """Pin directions of the SRAM macros from their Liberty files, buses by name."""
    cells = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise BreakdownError(f"macro library {path}: {error}")
        cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
        if cell is None:
            raise BreakdownError(f"macro library {path}: no cell")
        pins = {}
        for match in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([A-Za-z_]\w*)', text):
            direction = re.search(r'direction\s*:\s*"?(\w+)', text[match.end():match.end() + 2000])
            if direction and match.group(1) not in pins:
                pins[match.group(1)] = direction.group(1)
        cells[cell.group(1)] = pins
    return cells


class Design:
    def __init__(self, netlist, cell_lib, macro_libs):
        self.instances, self.ports = read_netlist(netlist)
        try:
            self.cells = gating_share.liberty_cells(cell_lib)
        except (gating_share.GatingError, OSError) as error:
            raise BreakdownError(f"cell library: {error}")
        self.macros = macro_pins(macro_libs)
        self.driver = {}
        self.sinks = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.sinks[port].append(("PORT", port))
        for name, (master, pins) in self.instances.items():
            ins, outs = [], []
            for pin, net in pins.items():
                direction = self.direction(master, pin, name)
                if direction == "output":
                    if net in self.driver:
                        raise BreakdownError(f"netlist: net {net} has two drivers "
                                             f"({self.driver[net][0]} and {name})")
                    self.driver[net] = (name, pin)
                    outs.append(net)
                else:
                    self.sinks[net].append((name, pin))
                    ins.append((pin, net))
            self.inputs[name] = ins
            self.outputs[name] = outs

    def direction(self, master, pin, name):
        if master in self.cells:
            direction = self.cells[master]["pins"].get(pin)
        elif master in self.macros:
            direction = self.macros[master].get(re.sub(r"\[\d+\]$", "", pin))
        else:
            raise BreakdownError(f"netlist: {name} is a {master}, which no library holds")
        if direction is None:
            raise BreakdownError(f"netlist: {name} ({master}) has a pin {pin} that its library lacks")
        return direction

    def kind(self, name):
        master = self.instances[name][0]
        if master in self.macros:
            return "macro"
        return self.cells[master]["kind"]

    def master(self, name):
        return self.instances[name][0]


def check_layout(path, design):
    """The netlist must hold the layout's cells, each of the same master."""
    masters = {}
    inside = False
    try:
        with open(path) as layout:
            for line in layout:
                if not inside:
                    inside = line.startswith("COMPONENTS ")
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
    except (OSError, UnicodeDecodeError) as error:
        raise BreakdownError(f"layout {path}: {error}")
    if not masters:
        raise BreakdownError(f"layout {path}: no COMPONENTS")
    differ = [name for name, master in masters.items()
              if name not in design.instances or design.master(name) != master]
    differ += [name for name in design.instances if name not in masters]
    if differ:
        raise BreakdownError(f"layout {path} and the netlist differ in {len(differ)} cells, "
                             f"e.g. {', '.join(differ[:5])}")
    return len(masters)


# Clock trees

class ClockTrees:
    """The clock networks from the clock ports, through clock buffers, inverters and gates.

    Cells ahead of the first gate form the port's tree; a gate named after a unit
    (u_<unit>.*) or a spare gate keeps its name's owner, and a flat-named gate
    (clockgate$_N) below a unit gate takes the unit of the nearest named gate above.
    """

    def __init__(self, design):
        self.design = design
        self.root_tree = {}        # buffer -> clock port, ahead of every gate
        self.parent = {}           # root-tree cell -> root-tree buffer above it, or None
        self.children = defaultdict(list)
        self.gated_tree = {}       # buffer -> gate that feeds it
        self.gate_above = {}       # gate -> gate above it, or None on a root tree
        self.sink_gate = {}        # flop or macro -> gate above it, or None
        self.sink_port = {}        # flop, macro or gate -> clock port
        self.root_sinks = defaultdict(list)  # root-tree buffer or port -> gates, flops, macros
        self.data_sinks = []       # clock nets reaching a pin that is not a clock pin
        for port in CLOCK_PORTS:
            if port not in design.ports:
                raise BreakdownError(f"netlist: no clock port {port}")
            self.walk(port)

    def walk(self, port):
        design = self.design
        queue = deque([(port, None, None)])  # net, root-tree buffer above, gate above
        while queue:
            net, buffer, gate = queue.popleft()
            for name, pin in design.sinks[net]:
                if name == "PORT":
                    self.data_sinks.append((net, "port " + pin))
                    continue
                kind = design.kind(name)
                master = design.master(name)
                if kind == "buffer":
                    if name in self.root_tree or name in self.gated_tree:
                        raise BreakdownError(f"clock tree: {name} reached twice")
                    if gate is None:
                        self.root_tree[name] = port
                        self.parent[name] = buffer
                        self.children[buffer or port].append(name)
                        queue.extend((out, name, None) for out in design.outputs[name])
                    else:
                        self.gated_tree[name] = gate
                        queue.extend((out, buffer, gate) for out in design.outputs[name])
                elif kind == "gate" and pin == "CLK":
                    self.gate_above[name] = gate
                    self.sink_port[name] = port
                    if gate is None:
                        self.root_sinks[buffer or port].append(name)
                    queue.extend((out, buffer, name) for out in design.outputs[name])
                elif kind == "flop" and pin == design.cells[master]["clock"]:
                    self.sink_gate[name] = gate
                    self.sink_port[name] = port
                    if gate is None:
                        self.root_sinks[buffer or port].append(name)
                elif kind == "macro" and pin.endswith("CLK") and "BIST" not in pin:
                    self.sink_gate[name] = gate
                    self.sink_port[name] = port
                    if gate is None:
                        self.root_sinks[buffer or port].append(name)
                elif NO_POWER_MASTER.match(master):
                    continue
                else:
                    self.data_sinks.append((net, f"{name}/{pin}"))

    def is_clock_cell(self, name):
        return name in self.root_tree or name in self.gated_tree

    def first_level(self, name):
        while self.parent[name] is not None:
            name = self.parent[name]
        return name

    def depth(self, name):
        level = 0
        while self.parent[name] is not None:
            name = self.parent[name]
            level += 1
        return level


# Units

def named_unit(name):
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    return None


class Attribution:
    """Unit of every cell; flat-named cells by the registers they lie between."""

    def __init__(self, design, clocks):
        self.design = design
        self.clocks = clocks
        self.unit = {}
        self.how = {}
        self.register_units()
        self.data_cells = [name for name in design.instances if self.is_data_cell(name)]
        self.index = {}
        self.fanin = {}
        self.fanout = {}
        self.control = {}
        self.masks()
        for name in self.data_cells:
            if name not in self.unit:
                self.unit[name], self.how[name] = self.choose(name)

    # Registers: flops, gates, macros
    def register_units(self):
        design, clocks = self.design, self.clocks
        for name in design.instances:
            kind = design.kind(name)
            if kind not in ("flop", "gate", "macro"):
                continue
            if name.startswith(SPARE_PREFIX):
                self.unit[name], self.how[name] = SPARE, "name"
            elif named_unit(name):
                self.unit[name], self.how[name] = named_unit(name), "name"
        for name in design.instances:
            if name in self.unit or design.kind(name) not in ("flop", "gate", "macro"):
                continue
            gate = clocks.gate_above.get(name) if design.kind(name) == "gate" else clocks.sink_gate.get(name)
            while gate is not None and gate not in self.unit:
                gate = clocks.gate_above.get(gate)
            if gate is not None:
                self.unit[name], self.how[name] = self.unit[gate], "clock gate above"
        # A flat gate on a root tree takes the unit of most of the flops it clocks
        for name in design.instances:
            if name in self.unit or design.kind(name) != "gate":
                continue
            clocked = Counter(self.unit.get(flop) for flop, gate in clocks.sink_gate.items() if gate == name)
            clocked.pop(None, None)
            if clocked:
                self.unit[name], self.how[name] = clocked.most_common(1)[0][0], "flops clocked"

    def is_data_cell(self, name):
        design = self.design
        if design.kind(name) in ("flop", "gate", "macro"):
            return False
        master = design.master(name)
        if master in TIE_MASTERS or NO_POWER_MASTER.match(master) or self.clocks.is_clock_cell(name):
            return False
        return True

    def bit(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return 1 << self.index[key]

    def keys(self, mask):
        return [key for key, i in self.index.items() if mask >> i & 1]

    def start_key(self, net):
        """Owner of a net that no data cell drives: a register's unit, a port, or nothing."""
        source = self.design.driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == "PORT":
            return "scan port" if SCAN_PORTS.match(pin) else "port"
        if self.clocks.is_clock_cell(name) or self.design.kind(name) == "gate":
            return None
        return self.unit.get(name)

    def masks(self):
        design = self.design
        cells = set(self.data_cells)
        driven_by_cell = {}
        for name in self.data_cells:
            for net in design.outputs[name]:
                driven_by_cell[net] = name

        # Fan-in, in topological order
        waiting = {}
        readers = defaultdict(list)
        for name in self.data_cells:
            count = 0
            for _, net in design.inputs[name]:
                if net in driven_by_cell:
                    count += 1
                    readers[driven_by_cell[net]].append(name)
            waiting[name] = count
        ready = deque(name for name, count in waiting.items() if count == 0)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            mask = 0
            for _, net in design.inputs[name]:
                if net in driven_by_cell:
                    mask |= self.fanin[net]
                else:
                    key = self.start_key(net)
                    if key:
                        mask |= self.bit(key)
            for net in design.outputs[name]:
                self.fanin[net] = mask
            for reader in readers[name]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(order) != len(cells):
            looped = sorted(cells - set(order))
            raise BreakdownError(f"netlist: {len(looped)} cells on combinational loops, e.g. {looped[:3]}")

        # Fan-out, in reverse order; endpoints on reset and scan pins kept apart
        for name in reversed(order):
            for net in design.outputs[name]:
                data, control = 0, 0
                for sink, pin in design.sinks[net]:
                    if sink == "PORT":
                        data |= self.bit("port")
                    elif sink in cells:
                        for out in design.outputs[sink]:
                            data |= self.fanout[out]
                            control |= self.control[out]
                    elif sink in self.unit:
                        if pin in CONTROL_PINS:
                            control |= self.bit(self.unit[sink])
                        else:
                            data |= self.bit(self.unit[sink])
                self.fanout[net] = data
                self.control[net] = control

    def endpoint_counts(self, name):
        """Registers by unit in a cell's fan-out, each counted once."""
        design = self.design
        seen = {name}
        counts = Counter()
        queue = deque(design.outputs[name])
        while queue:
            net = queue.popleft()
            for sink, pin in design.sinks[net]:
                if sink == "PORT" or sink in seen:
                    continue
                seen.add(sink)
                if sink in self.unit and design.kind(sink) in ("flop", "gate", "macro"):
                    counts[self.unit[sink]] += 1
                elif self.is_data_cell(sink):
                    queue.extend(design.outputs[sink])
        return counts

    def sides(self, name):
        """Fan-in, data fan-out and control fan-out masks of a data cell."""
        design = self.design
        fanin = 0
        for _, net in design.inputs[name]:
            if net in self.fanin:
                fanin |= self.fanin[net]
            else:
                key = self.start_key(net)
                if key:
                    fanin |= self.bit(key)
        data = control = 0
        for net in design.outputs[name]:
            data |= self.fanout[net]
            control |= self.control[net]
        return fanin, data, control

    def choose(self, name, within=None):
        """Unit of a flat-named cell by RULE; with within, among those keys alone."""
        fanin, data, control = self.sides(name)
        if set(self.keys(fanin)) == {"scan port"}:
            return SCAN, "scan and test ports"
        outward = data if self.real_units(data, within) else control
        units_in = self.real_units(fanin, within)
        units_out = self.real_units(outward, within)
        if not units_in and not units_out:
            return None, "no unit on either side"
        both = units_in & units_out
        if len(both) == 1:
            return both.pop(), "both sides"
        if len(units_out) == 1:
            return next(iter(units_out)), "fan-out"
        if not units_out:
            if len(units_in) == 1:
                return next(iter(units_in)), "fan-in (fan-out to ports)"
            return self.most(name, units_in, backward=True), "fan-in (fan-out to ports)"
        if not both and len(units_in) == 1:
            return next(iter(units_in)), "fan-in (distribution)"
        return self.most(name, both or units_out), "fan-out, most registers"

    def real_units(self, mask, within=None):
        return {key for key in self.keys(mask)
                if key not in ("port", "scan port") and (within is None or key in within)}

    def most(self, name, candidates, backward=False):
        counts = self.fanin_counts(name) if backward else self.endpoint_counts(name)
        return max(sorted(candidates), key=lambda unit: counts.get(unit, 0))

    def fanin_counts(self, name):
        design = self.design
        seen = {name}
        counts = Counter()
        queue = deque(net for _, net in design.inputs[name])
        while queue:
            net = queue.popleft()
            source = design.driver.get(net)
            if source is None or source[0] == "PORT" or source[0] in seen:
                continue
            seen.add(source[0])
            if self.is_data_cell(source[0]):
                queue.extend(n for _, n in design.inputs[source[0]])
            elif source[0] in self.unit:
                counts[self.unit[source[0]]] += 1
        return counts


# Stages of one unit

STAGE_RULE = (
    "A named cell u_<unit>.<first>.* of the unit belongs to the stage whose patterns match <first> "
    "(cut at its first '[', '$' or '.'), or else to a stage named <first>. A flat-named flop takes "
    "the stage of the nearest named clock gate above it, a flat-named gate that of the nearest named "
    "gate above or, on a root tree, that of most of the flops it clocks, and a gated-tree buffer "
    "that of its gate. A flat-named data cell of the unit is placed by the same rule as the units, "
    "with the unit's registers split by stage and the other units' kept; if that gives it to another "
    "unit, the rule is taken again among the unit's stages alone."
)


def first_component(name, unit):
    rest = name[len(unit) + 1:]
    return re.split(r"[\[$.]", rest, maxsplit=1)[0]


class StageAttribution(Attribution):
    """The attribution again, with the registers of one unit labelled by stage."""

    def __init__(self, design, clocks, base, unit, patterns):
        self.base = base
        self.split_unit = unit
        self.patterns = patterns
        super().__init__(design, clocks)
        labels = {self.label(stage) for stage in self.stages()}
        self.stage = {}
        self.stage_how = {}
        for name, owner in base.unit.items():
            if owner != unit:
                continue
            if design.kind(name) in ("flop", "gate", "macro"):
                self.stage[name], self.stage_how[name] = self.unit[name][len(unit) + 1:], self.how[name]
                continue
            choice, how = self.unit.get(name), self.how.get(name)
            if choice not in labels:
                choice, how = self.choose(name, within=labels)
                how = f"among the stages: {how}"
            self.stage[name] = choice[len(unit) + 1:] if choice else None
            self.stage_how[name] = how
        for name, gate in clocks.gated_tree.items():
            if base.unit.get(gate) == unit:
                self.stage[name], self.stage_how[name] = self.stage[gate], "clock gate above"

    def label(self, stage):
        return f"{self.split_unit}:{stage}"

    def stage_of_name(self, name):
        first = first_component(name, self.split_unit)
        for stage, patterns in self.patterns:
            if any(fnmatch.fnmatchcase(first, pattern) for pattern in patterns):
                return stage
        return first

    def stages(self):
        found = {self.stage_of_name(name) for name in self.design.instances
                 if name.startswith(self.split_unit + ".")}
        return found | {stage for stage, _ in self.patterns}

    def register_units(self):
        super().register_units()
        design, clocks, unit = self.design, self.clocks, self.split_unit
        registers = [name for name in design.instances
                     if self.unit.get(name) == unit and design.kind(name) in ("flop", "gate", "macro")]
        staged = {name: self.stage_of_name(name) for name in registers if named_unit(name) == unit}
        for name in registers:
            if name in staged or design.kind(name) == "gate":
                continue
            gate = clocks.sink_gate.get(name)
            while gate is not None and gate not in staged:
                gate = clocks.gate_above.get(gate)
            if gate is not None:
                staged[name] = staged[gate]
        for name in registers:
            if name in staged or design.kind(name) != "gate":
                continue
            gate = clocks.gate_above.get(name)
            while gate is not None and gate not in staged:
                gate = clocks.gate_above.get(gate)
            if gate is not None:
                staged[name] = staged[gate]
        # Flat gates on a root tree, and the flops below them
        for name in registers:
            if name in staged or design.kind(name) != "gate":
                continue
            clocked = Counter(staged.get(flop) for flop, gate in clocks.sink_gate.items() if gate == name)
            clocked.pop(None, None)
            if clocked:
                staged[name] = clocked.most_common(1)[0][0]
        for name in registers:
            if name not in staged:
                gate = clocks.sink_gate.get(name)
                while gate is not None and gate not in staged:
                    gate = clocks.gate_above.get(gate)
                staged[name] = staged[gate] if gate is not None else "unplaced"
        for name, stage in staged.items():
            self.unit[name] = self.label(stage)
        self.register_stage = staged


# Hold cells

def hold_cells(design, clocks):
    cells = []
    for name, (master, _) in design.instances.items():
        if clocks.is_clock_cell(name):
            continue
        if HOLD_NAME.match(name):
            cells.append((name, "buffer"))
        elif DELAY_MASTER.match(master):
            cells.append((name, "delay cell"))
    return cells


def hold_class(design, clocks, attribution, name):
    """Endpoint class of a hold cell from the registers, macros and ports around it.

    The flow classes each cell by its worst timed hold path; without the timer this takes
    the first class in the flow's order that any start and end around the cell fit.
    """
    starts, ends = [], []
    seen = {name}
    queue = deque(net for _, net in design.inputs[name])
    while queue:
        net = queue.popleft()
        source = design.driver.get(net)
        if source is None:
            continue
        cell, pin = source
        if cell == "PORT":
            starts.append(("port", pin, None))
        elif cell in seen:
            continue
        elif attribution.is_data_cell(cell):
            seen.add(cell)
            queue.extend(n for _, n in design.inputs[cell])
        elif design.kind(cell) in ("flop", "macro"):
            seen.add(cell)
            starts.append((design.kind(cell), cell, clocks.sink_port.get(cell)))
    seen = {name}
    queue = deque(design.outputs[name])
    while queue:
        net = queue.popleft()
        for cell, pin in design.sinks[net]:
            if cell == "PORT":
                ends.append(("port", pin, None, None))
            elif attribution.is_data_cell(cell):
                if cell not in seen:
                    seen.add(cell)
                    queue.extend(design.outputs[cell])
            elif design.kind(cell) in ("flop", "macro", "gate"):
                ends.append((design.kind(cell), cell, pin, clocks.sink_port.get(cell)))

    if any(kind == "macro" for kind, *_ in ends):
        return "SRAM inputs"
    if any(kind == "port" and ADC_PORT.match(pin) for kind, pin, _ in starts):
        return "ADC inputs"
    if any(kind == "macro" for kind, *_ in starts):
        return "SRAM outputs"
    if any(pin in ("SCD", "SCE") for _, _, pin, _ in ends) or any(
            kind == "port" and SCAN_PORTS.match(pin) and pin != "test_mode" for kind, pin, _ in starts):
        return "scan"
    start_clocks = {clock for kind, _, clock in starts if kind != "port"}
    end_clocks = {clock for kind, _, _, clock in ends if kind != "port"}
    if (any(SYNC_FIRST.search(cell) for kind, cell, _, _ in ends if kind == "flop")
            or len(start_clocks | end_clocks) > 1
            or any(kind == "port" and pin in RESET_PORTS for kind, pin, _ in starts)):
        return "crossings"
    if starts and ends and all(kind != "port" for kind, *_ in starts) and all(kind != "port" for kind, *_ in ends):
        return "register to register"
    return "other"


# Groups

def groups_of(design, clocks, attribution, holds):
    """Row of every instance: (section, item)."""
    hold_of = {name: (kind, hold_class(design, clocks, attribution, name), attribution.unit.get(name))
               for name, kind in holds}
    row = {}
    for name in design.instances:
        master = design.master(name)
        if name in clocks.root_tree:
            port = clocks.root_tree[name]
            if port == "dsp_clk":
                row[name] = ("dsp_clk tree", clocks.first_level(name))
            else:
                row[name] = (f"{port} tree", "ahead of the gates")
        elif name in clocks.gated_tree:
            gate = clocks.gated_tree[name]
            owner = attribution.unit.get(gate)
            row[name] = (SPARE, "spare cells") if owner == SPARE else (
                ("gated clock tree", owner) if owner else ("unattributed", "gated clock tree"))
        elif name in hold_of:
            row[name] = ("hold cells", hold_of[name][1])
        elif name.startswith(SPARE_PREFIX):
            row[name] = (SPARE, "spare cells")
        elif master in TIE_MASTERS:
            row[name] = ("tie cells", "tie cells")
        elif NO_POWER_MASTER.match(master):
            row[name] = ("fill, decap and antenna", "fill, decap and antenna")
        elif master in design.macros:
            row[name] = ("SRAM macros", name)
        else:
            unit = attribution.unit.get(name)
            kind = design.kind(name)
            part = {"flop": "flops", "gate": "clock gates"}.get(kind, "logic")
            if unit == SPARE:
                row[name] = (SPARE, "spare cells")
            elif unit is None:
                row[name] = ("unattributed", part)
            else:
                row[name] = ("unit", f"{unit} {part}")
    return row, hold_of


# Power reports

def read_instances(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise BreakdownError(f"instance report {path}: {error}")
    try:
        try:
            rows = json.loads(text)
        except ValueError:
            # One power tool writes the brackets of names as \[, which JSON does not allow
            rows = json.loads(re.sub(r'\\(?!["\\/bfnrtu])', "", text))
    except ValueError as error:
        raise BreakdownError(f"instance report {path}: not JSON: {error}")
    if not isinstance(rows, list) or not rows:
        raise BreakdownError(f"instance report {path}: no instances")
    power = {}
    for entry in rows:
        try:
            name = entry["name"]
            figures = {field: float(entry[field]) for field in ("internal", "switching", "leakage", "total")}
        except (KeyError, TypeError, ValueError) as error:
            raise BreakdownError(f"instance report {path}: unreadable entry {entry!r:.120}: {error}")
        if not all(math.isfinite(value) for value in figures.values()):
            raise BreakdownError(f"instance report {path}: {name} has a figure that is not a number")
        if name in power:
            raise BreakdownError(f"instance report {path}: {name} twice")
        power[name] = figures
    return power


def read_total(path):
    try:
        report = json.loads(Path(path).read_text())
        total = {field: float(report["Total"][field]) for field in ("internal", "switching", "leakage", "total")}
    except (OSError, UnicodeDecodeError, ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"power report {path}: {error}")
    if not total["total"] > 0:
        raise BreakdownError(f"power report {path}: total power {total['total']} W")
    return total


def load_run(folder, state, design):
    power = read_instances(Path(folder) / f"{state}.instances.json")
    total = read_total(Path(folder) / f"{state}.json")
    lacking = [name for name in power if name not in design.instances]
    if lacking:
        raise BreakdownError(f"{folder}/{state}.instances.json: {len(lacking)} instances that the netlist "
                             f"lacks, e.g. {', '.join(lacking[:5])}")
    missing = [name for name in design.instances if name not in power]
    if missing:
        raise BreakdownError(f"{folder}/{state}.instances.json: {len(missing)} netlist instances without "
                             f"power, e.g. {', '.join(missing[:5])}")
    return power, total


# Tables

SECTION_ORDER = ["dsp_clk tree", "apb_clk tree", "gated clock tree", "unit", "hold cells", SPARE,
                 "tie cells", "fill, decap and antenna", "SRAM macros", "unattributed"]
UNIT_ORDER = ["u_encoder", "u_mask_fir", "u_halfband", "u_cic", "u_nco", "u_mixer", "u_predist",
              "u_capture", "u_energy", "u_adc_port", "u_sched", "u_regs", "u_apb_bridge", "u_dsp_reset", SCAN]
PARTS = ["flops", "clock gates", "logic"]


def unit_of_item(item):
    for part in PARTS:
        if item.endswith(" " + part):
            return item[:-len(part) - 1]
    return item


def unit_rank(unit):
    return (UNIT_ORDER.index(unit), "") if unit in UNIT_ORDER else (len(UNIT_ORDER), unit)


def row_rank(key):
    section, item = key
    order = SECTION_ORDER.index(section) if section in SECTION_ORDER else len(SECTION_ORDER)
    if section in ("gated clock tree", "unit"):
        unit = unit_of_item(item)
        part = item[len(unit) + 1:]
        return (order, unit_rank(unit), PARTS.index(part) if part in PARTS else -1, "")
    if section == "hold cells" and item in HOLD_CLASSES:
        return (order, (HOLD_CLASSES.index(item), ""), 0, "")
    return (order, (0, ""), 0, item)


def tabulate(row_of, runs):
    """Rows of one state: {(section, item): figures}, power in W."""
    rows = {}
    for name, key in row_of.items():
        entry = rows.setdefault(key, {"cells": 0, "zero": 0.0, "timed": 0.0, "leakage": 0.0, "toggling": 0})
        zero = runs["zero"][name]
        entry["cells"] += 1
        entry["zero"] += zero["total"]
        entry["leakage"] += zero["leakage"]
        if zero["internal"] + zero["switching"] > 0:
            entry["toggling"] += 1
        if "timed" in runs:
            entry["timed"] += runs["timed"][name]["total"]
    return rows


def rst_table(header, lines, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)

    def render(cells):
        return "  ".join(str(cell).ljust(width) if side == "l" else str(cell).rjust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()
    return [rule, render(header), rule, *[render(line) for line in lines], rule]


def mw(value):
    text = f"{1e3 * value:.3f}"
    return "0.000" if text == "-0.000" else text


def pct(value, total):
    text = f"{100 * value / total:.1f}"
    return "0.0" if text == "-0.0" else text


def branch_units(clocks, attribution):
    """Units below each dsp_clk root-tree buffer."""
    below = {}
    stack = [("dsp_clk", False)]
    while stack:
        node, done = stack.pop()
        if not done:
            stack.append((node, True))
            stack.extend((child, False) for child in clocks.children.get(node, []))
            continue
        units = {attribution.unit.get(sink) or "unattributed" for sink in clocks.root_sinks.get(node, [])}
        for child in clocks.children.get(node, []):
            units |= below[child]
        below[node] = units
    return below


def ancestors(clocks, name):
    found = set()
    while name is not None:
        found.add(name)
        name = clocks.parent[name]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the layout's netlist (netlist.v of the power run)")
    parser.add_argument("--def", dest="def_path",
                        help="the layout, to check that the netlist holds its cells, each of the same master")
    parser.add_argument("--zero", required=True,
                        help="folder of the zero-delay reports <state>.instances.json and <state>.json")
    parser.add_argument("--timed", help="folder of the same reports on timed activity")
    parser.add_argument("--states", nargs="+", default=[state for state, _ in STATES])
    parser.add_argument("--lib", default=str(CELL_LIB), help="standard-cell Liberty file")
    parser.add_argument("--macro-lib", nargs="+", default=[str(path) for path in MACRO_LIBS])
    parser.add_argument("--out", required=True, help="folder for power_breakdown.txt and power_breakdown.json")
    parser.add_argument("--stages", metavar="UNIT",
                        help="also break this unit down by its sub-instances and stages, in every state")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=PATTERN,...",
                        help="with --stages, a stage of the names below the unit that match a pattern "
                             "(cut at the first '[', '$' or '.'); others go by sub-instance")
    parser.add_argument("--net-toggles", nargs=3, metavar=("STATE", "TRACE", "ACTIVITY"),
                        help="compare each net's toggles in one state: the zero-delay VCD trace of the "
                             "window and the timed run's activity of the nets (SAIF)")
    parser.add_argument("--scope", default="txdfe_tb/dut", help="the design's instance in trace and activity")
    parser.add_argument("--period-ns", default="7.518", help="dsp_clk period, for the toggles per cycle")
    args = parser.parse_args()

    try:
        if FULL_LOAD not in args.states:
            raise BreakdownError(f"the states must include {FULL_LOAD}, the reference of the percentages")
        for path in [args.netlist, args.def_path, args.lib, *args.macro_lib]:
            if path and not Path(path).is_file():
                raise BreakdownError(f"missing input {path}")
        for folder in [args.zero, args.timed]:
            for state in args.states if folder else []:
                for suffix in (".instances.json", ".json"):
                    if not (Path(folder) / f"{state}{suffix}").is_file():
                        raise BreakdownError(f"missing input {Path(folder) / (state + suffix)}")

        design = Design(args.netlist, args.lib, args.macro_lib)
        layout_cells = check_layout(args.def_path, design) if args.def_path else None
        clocks = ClockTrees(design)
        attribution = Attribution(design, clocks)
        row_of, hold_of = groups_of(design, clocks, attribution, hold_cells(design, clocks))
        staging = None
        if args.stage and not args.stages:
            raise BreakdownError("--stage needs --stages")
        if args.stages:
            patterns = []
            for text in args.stage:
                stage, _, listed = text.partition("=")
                if not stage or not listed:
                    raise BreakdownError(f"--stage {text}: not NAME=PATTERN,...")
                patterns.append((stage, [pattern for pattern in listed.split(",") if pattern]))
            if not any(unit == args.stages for unit in attribution.unit.values()):
                raise BreakdownError(f"--stages {args.stages}: no cell of that unit")
            staging = StageAttribution(design, clocks, attribution, args.stages, patterns)
        toggles = None
        if args.net_toggles:
            state, trace, activity = args.net_toggles
            for path in (trace, activity):
                if not Path(path).is_file():
                    raise BreakdownError(f"missing input {path}")
            zero_counts, (first, last) = trace_toggles(trace, "TOP/" + args.scope)
            timed_counts, span = saif_toggles(activity, args.scope)
            if first is None or abs((last - first) - span) > 100:
                raise BreakdownError(f"trace {trace} spans {first} to {last} ps, the activity {span} ps")
            toggles = (state, zero_counts, timed_counts, span)

        results = {}
        for state in args.states:
            runs, totals = {}, {}
            runs["zero"], totals["zero"] = load_run(args.zero, state, design)
            if args.timed:
                runs["timed"], totals["timed"] = load_run(args.timed, state, design)
            results[state] = (runs, totals)
    except BreakdownError as error:
        print(f"power breakdown: ERROR: {error}", file=sys.stderr)
        return 2

    lines, document, failures = report(args, clocks, attribution, row_of, hold_of, results, layout_cells,
                                       staging)
    if toggles:
        state, zero_counts, timed_counts, span = toggles
        toggle_lines, document["net_toggles"] = toggle_section(
            state, design, clocks, attribution, staging, results[state][0], zero_counts, timed_counts, span,
            1000 * float(args.period_ns), failures)
        at = lines.index(next(line for line in reversed(lines) if line.startswith("RESULT ")))
        lines[at:at] = toggle_lines + [""]
        lines[-1] = "RESULT " + ("FAIL: " + "; ".join(failures) if failures else "PASS")
        document["failures"] = failures
        document["result"] = "FAIL" if failures else "PASS"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "power_breakdown.txt").write_text("\n".join(lines) + "\n")
    (out / "power_breakdown.json").write_text(json.dumps(document, indent=2) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"power breakdown: FAIL: {'; '.join(failures)}", file=sys.stderr)
        return 1
    return 0


def report(args, clocks, attribution, row_of, hold_of, results, layout_cells, staging=None):
    timed = args.timed is not None
    label_of = dict(STATES)
    below = branch_units(clocks, attribution)
    dsp_buffers = sorted(name for name, port in clocks.root_tree.items() if port == "dsp_clk")
    first_level = sorted(clocks.children["dsp_clk"])
    flat = Counter(attribution.how[name] for name in attribution.data_cells
                   if named_unit(name) is None and not name.startswith(SPARE_PREFIX))
    failures = []

    lines = [f"Power breakdown of {args.netlist}", "",
             f"Zero-delay reports: {args.zero}" + (f"; timed reports: {args.timed}" if timed else "") + ".",
             f"Layout: {args.def_path}, the same {layout_cells} cells." if layout_cells else
             "Layout: not compared with the netlist.",
             f"Clock trees: {len(dsp_buffers)} dsp_clk buffers ahead of the gates, "
             f"{sum(1 for port in clocks.root_tree.values() if port == 'apb_clk')} apb_clk, "
             f"{len(clocks.gated_tree)} below the gates; {len(clocks.gate_above)} clock gates.",
             "Flat-named cells by the rule: " + ", ".join(f"{how} {count}" for how, count in flat.most_common()) + ".",
             "", *textwrap.wrap("Rule of attribution: " + RULE, 100), ""]
    if clocks.data_sinks:
        lines += [f"Clock nets also reach {len(clocks.data_sinks)} pins that are not clock pins, e.g. "
                  + ", ".join(pin for _, pin in clocks.data_sinks[:5]) + ".", ""]
    document = {"netlist": args.netlist, "layout": args.def_path, "zero": args.zero, "timed": args.timed,
                "rule": RULE, "flat_cells_by_rule": dict(flat), "states": {}}
    full_total = results[FULL_LOAD][1]["zero"]["total"]
    full_timed = results[FULL_LOAD][1]["timed"]["total"] if timed else None

    for state in args.states:
        runs, totals = results[state]
        rows = tabulate(row_of, runs)
        state_lines, record = state_section(state, label_of.get(state, state), rows, runs, totals, timed,
                                            clocks, below, dsp_buffers, first_level, hold_of, failures)
        lines += state_lines
        document["states"][state] = record

    if staging:
        lines += ["", *textwrap.wrap(f"Stages of {staging.split_unit}: " + STAGE_RULE, 100)]
        document["stage_rule"] = STAGE_RULE
        document["stages"] = {}
        for state in args.states:
            runs, _ = results[state]
            stage_lines, record = stage_section(state, label_of.get(state, state), runs, row_of, staging,
                                                timed, failures)
            lines += stage_lines
            document["stages"][state] = record

    if LISTEN in args.states:
        budget_lines, budget = listening_budget(clocks, below, dsp_buffers, row_of, hold_of,
                                                results[LISTEN][0], full_total, full_timed, timed)
        lines += budget_lines
        document["listening_budget"] = budget

    lines += ["", "RESULT " + ("FAIL: " + "; ".join(failures) if failures else "PASS")]
    document["failures"] = failures
    document["result"] = "FAIL" if failures else "PASS"
    return lines, document, failures


def state_section(state, label, rows, runs, totals, timed, clocks, below, dsp_buffers, first_level,
                  hold_of, failures):
    report_total = totals["zero"]["total"]
    timed_total = totals["timed"]["total"] if timed else None
    row_sum = sum(entry["zero"] for entry in rows.values())
    timed_sum = sum(entry["timed"] for entry in rows.values()) if timed else None
    lost = sum(entry["zero"] for (section, _), entry in rows.items() if section == "unattributed")
    lost_timed = sum(entry["timed"] for (section, _), entry in rows.items() if section == "unattributed")

    title = f"{state}: {label}"
    lines = [title, "-" * len(title), ""]

    # Main table
    header = ["Group", "Item", "Cells", "mW zero-delay", "% of state"]
    align = "llrrr"
    if timed:
        header += ["mW timed", "% of state", "glitch mW"]
        align += "rrr"
    body, records = [], []
    for key in sorted(rows, key=row_rank):
        section, item = key
        entry = rows[key]
        label_text = f"branch {item}" if section == "dsp_clk tree" else item
        line = [section, label_text, entry["cells"], mw(entry["zero"]), pct(entry["zero"], report_total)]
        record = {"group": section, "item": item, "cells": entry["cells"], "toggling_cells": entry["toggling"],
                  "zero_mw": 1e3 * entry["zero"], "zero_pct": 100 * entry["zero"] / report_total,
                  "leakage_mw": 1e3 * entry["leakage"]}
        if section == "dsp_clk tree":
            record["units_below"] = sorted(below.get(item, set()))
        if timed:
            line += [mw(entry["timed"]), pct(entry["timed"], timed_total), mw(entry["timed"] - entry["zero"])]
            record.update({"timed_mw": 1e3 * entry["timed"], "timed_pct": 100 * entry["timed"] / timed_total,
                           "glitch_mw": 1e3 * (entry["timed"] - entry["zero"])})
        body.append(line)
        records.append(record)
    closing = [["sum of rows", "", sum(entry["cells"] for entry in rows.values()), mw(row_sum),
                pct(row_sum, report_total)],
               ["report total", "", "", mw(report_total), "100.0"]]
    if timed:
        closing[0] += [mw(timed_sum), pct(timed_sum, timed_total), mw(timed_sum - row_sum)]
        closing[1] += [mw(timed_total), "100.0", mw(timed_total - report_total)]
    lines += rst_table(header, body + closing, align)

    # Checks
    checks = [("zero-delay", row_sum, report_total, lost)]
    if timed:
        checks.append(("timed", timed_sum, timed_total, lost_timed))
    for run, summed, total, unattributed in checks:
        if abs(summed - total) > SUM_TOLERANCE * total:
            failures.append(f"{state} {run}: the rows add up to {mw(summed)} mW, the report says {mw(total)} mW")
        if unattributed > MAX_UNATTRIBUTED * total:
            failures.append(f"{state} {run}: {100 * unattributed / total:.2f}% of the power unattributed, "
                            f"above {100 * MAX_UNATTRIBUTED:.0f}%")
    lines += ["", f"Unattributed: {mw(lost)} mW, {100 * lost / report_total:.2f}% of the state"
              + (f" (timed {mw(lost_timed)} mW, {100 * lost_timed / timed_total:.2f}%)" if timed else "")
              + f". Rows against the report: {100 * (row_sum - report_total) / report_total:+.4f}%"
              + (f" zero-delay, {100 * (timed_sum - timed_total) / timed_total:+.4f}% timed." if timed else "."), ""]

    # First-level branches of the dsp_clk tree
    lines += ["dsp_clk tree ahead of the unit gates, by first-level buffer under the port:", ""]
    branch_rows, branch_values = [], []
    for top in first_level:
        members = [name for name in dsp_buffers if top in ancestors(clocks, name)]
        value = sum(runs["zero"][name]["total"] for name in members)
        transmit = sum(1 for name in members if below[name] and below[name] <= TRANSMIT_UNITS)
        branch_rows.append([top, len(members), transmit, ", ".join(sorted(below[top])), mw(value),
                            pct(value, report_total)])
        branch_values.append(value)
    lines += rst_table(["Branch", "Buffers", "Transmit-only", "Units below", "mW zero-delay", "% of state"],
                       branch_rows, "lrrlrr")
    lines.append("")

    # By the units below each buffer
    by_units = defaultdict(lambda: [0, 0.0, 0.0])
    for name in dsp_buffers:
        units = ", ".join(sorted(below.get(name, set()))) or "nothing"
        by_units[units][0] += 1
        by_units[units][1] += runs["zero"][name]["total"]
        if timed:
            by_units[units][2] += runs["timed"][name]["total"]
    lines += ["dsp_clk tree ahead of the unit gates, by the units below each buffer:", ""]
    unit_rows = [[units, count, mw(zero), pct(zero, report_total)] + ([mw(late)] if timed else [])
                 for units, (count, zero, late) in sorted(by_units.items(), key=lambda kv: (-kv[1][1], kv[0]))]
    lines += rst_table(["Units below", "Buffers", "mW zero-delay", "% of state"] + (["mW timed"] if timed else []),
                       unit_rows, "lrrr" + ("r" if timed else ""))
    lines.append("")

    # Units in all
    per_unit = defaultdict(lambda: [0.0, 0.0])
    for (section, item), entry in rows.items():
        if section in ("unit", "gated clock tree"):
            per_unit[unit_of_item(item)][0] += entry["zero"]
            per_unit[unit_of_item(item)][1] += entry["timed"]
    lines += ["Units in all (gated clock tree, flops, clock gates and logic; hold cells apart):", ""]
    lines += rst_table(["Unit", "mW zero-delay", "% of state"] + (["mW timed", "glitch mW"] if timed else []),
                       [[unit, mw(zero), pct(zero, report_total)] + ([mw(late), mw(late - zero)] if timed else [])
                        for unit, (zero, late) in sorted(per_unit.items(), key=lambda kv: unit_rank(kv[0]))],
                       "lrr" + ("rr" if timed else ""))
    lines.append("")

    # Leakage by group
    leakage = defaultdict(float)
    for (section, item), entry in rows.items():
        leakage[unit_of_item(item) if section in ("unit", "gated clock tree") else section] += entry["leakage"]
    lines += [f"Leakage: {mw(totals['zero']['leakage'])} mW in all (report); by group in uW, "
              "as mW would round to nothing:", ""]
    lines += rst_table(["Group", "uW leakage", "% of leakage"],
                       [[group, f"{1e6 * value:.3f}", pct(value, totals["zero"]["leakage"])]
                        for group, value in sorted(leakage.items(), key=lambda kv: (-kv[1], kv[0]))], "lrr")
    lines.append("")

    # Hold cells by class and unit, for the record only
    hold_units = defaultdict(lambda: defaultdict(float))
    for name, (kind, cls, unit) in hold_of.items():
        hold_units[cls][unit or "none"] += runs["zero"][name]["total"]

    record = {
        "label": label,
        "report_total_mw": 1e3 * report_total, "rows_sum_mw": 1e3 * row_sum,
        "timed_report_total_mw": 1e3 * timed_total if timed else None,
        "timed_rows_sum_mw": 1e3 * timed_sum if timed else None,
        "unattributed_mw": 1e3 * lost, "unattributed_pct": 100 * lost / report_total,
        "leakage_mw": 1e3 * totals["zero"]["leakage"],
        "leakage_by_group_mw": {group: 1e3 * value for group, value in leakage.items()},
        "rows": records,
        "dsp_clk_branches": [{"branch": line[0], "buffers": line[1], "transmit_only_buffers": line[2],
                              "units_below": line[3].split(", "), "zero_mw": 1e3 * value}
                             for line, value in zip(branch_rows, branch_values)],
        "dsp_clk_by_units_below": [{"units": units, "buffers": count, "zero_mw": 1e3 * zero,
                                    **({"timed_mw": 1e3 * late} if timed else {})}
                                   for units, (count, zero, late) in by_units.items()],
        "units_mw": {unit: 1e3 * zero for unit, (zero, _) in per_unit.items()},
        "hold_cells_by_class_and_unit_mw": {cls: {unit: 1e3 * value for unit, value in units.items()}
                                            for cls, units in hold_units.items()},
    }
    return lines, record


def stage_names(staging, keys):
    """The stages of the staged unit among the keys of a mask, in stage order, then ports and other units."""
    unit = staging.split_unit
    order = [stage for stage, _ in staging.patterns]
    names = set()
    for key in keys:
        if key.startswith(unit + ":"):
            names.add(key[len(unit) + 1:])
        elif key in ("port", "scan port"):
            names.add("ports")
        else:
            names.add("other units")
    return ", ".join(sorted(names, key=lambda item: (order.index(item) if item in order else len(order), item)))


def stage_section(state, label, runs, row_of, staging, timed, failures):
    """One unit's power in a state by stage and part, and its logic by the stages around it."""
    unit = staging.split_unit
    zero, late = runs["zero"], runs.get("timed")
    parts = {("gated clock tree", unit): "gated clock tree"}
    parts.update({("unit", f"{unit} {part}"): part for part in PARTS})
    members = [(name, parts[key]) for name, key in row_of.items() if key in parts]
    order = [stage for stage, _ in staging.patterns]
    order += sorted({staging.stage.get(name) or "unplaced" for name, _ in members} - set(order))

    table = defaultdict(lambda: {"cells": 0, "zero": 0.0, "timed": 0.0})
    for name, part in members:
        stage = staging.stage.get(name) or "unplaced"
        for key in ((stage, part), (stage, "all")):
            table[key]["cells"] += 1
            table[key]["zero"] += zero[name]["total"]
            table[key]["timed"] += late[name]["total"] if timed else 0.0

    title = f"{state}: {unit} by stage ({label})"
    lines = ["", title, "-" * len(title), ""]
    header = ["Stage", "Part", "Cells", "mW zero-delay"] + (["mW timed", "glitch mW"] if timed else [])
    body, records = [], []
    for stage in order:
        first = True
        for part in ["gated clock tree", *PARTS, "all"]:
            entry = table.get((stage, part))
            if entry is None:
                continue
            line = [stage if first else "", part if part != "all" else "stage in all", entry["cells"],
                    mw(entry["zero"])]
            first = False
            record = {"stage": stage, "part": part, "cells": entry["cells"], "zero_mw": 1e3 * entry["zero"]}
            if timed:
                line += [mw(entry["timed"]), mw(entry["timed"] - entry["zero"])]
                record.update({"timed_mw": 1e3 * entry["timed"],
                               "glitch_mw": 1e3 * (entry["timed"] - entry["zero"])})
            body.append(line)
            records.append(record)
    total_zero = sum(zero[name]["total"] for name, _ in members)
    total_timed = sum(late[name]["total"] for name, _ in members) if timed else 0.0
    body.append([f"{unit} in all", "", len(members), mw(total_zero)]
                + ([mw(total_timed), mw(total_timed - total_zero)] if timed else []))
    lines += rst_table(header, body, "llrr" + ("rr" if timed else ""))
    stage_sum = sum(table[(stage, "all")]["zero"] for stage in order if (stage, "all") in table)
    if abs(stage_sum - total_zero) > SUM_TOLERANCE * max(total_zero, 1e-12):
        failures.append(f"{state}: the stages of {unit} add up to {mw(stage_sum)} mW, the unit to {mw(total_zero)} mW")
    unplaced = table.get(("unplaced", "all"), {"zero": 0.0})["zero"]
    lines += ["", f"Cells of {unit} left without a stage: {mw(unplaced)} mW zero-delay. A flop's glitch "
              "part is the power of its D pin's extra toggles, as every flop output toggles alike."]

    # Logic by the stages on its two sides
    def named(keys):
        return stage_names(staging, keys)

    between = defaultdict(lambda: {"cells": 0, "zero": 0.0, "timed": 0.0})
    for name, part in members:
        if part != "logic":
            continue
        fanin, data, control = staging.sides(name)
        outward = data if staging.real_units(data) else control
        key = (staging.stage.get(name) or "unplaced", named(staging.keys(fanin)), named(staging.keys(outward)))
        between[key]["cells"] += 1
        between[key]["zero"] += zero[name]["total"]
        between[key]["timed"] += late[name]["total"] if timed else 0.0
    ranked = sorted(between.items(), key=lambda kv: (-(kv[1]["timed"] if timed else kv[1]["zero"]), kv[0]))
    shown = [(key, entry) for key, entry in ranked if max(entry["zero"], entry["timed"]) >= SMALL_W]
    rest = [entry for key, entry in ranked if max(entry["zero"], entry["timed"]) < SMALL_W]
    lines += ["", f"{unit} logic by the stages of its fan-in and fan-out registers"
              + (", largest timed power first:" if timed else ", largest first:"), ""]
    body = [[stage, source, sink, entry["cells"], mw(entry["zero"])]
            + ([mw(entry["timed"]), mw(entry["timed"] - entry["zero"])] if timed else [])
            for (stage, source, sink), entry in shown]
    if rest:
        zero_rest = sum(entry["zero"] for entry in rest)
        timed_rest = sum(entry["timed"] for entry in rest)
        body.append([f"{len(rest)} more groups", "", "", sum(entry["cells"] for entry in rest), mw(zero_rest)]
                    + ([mw(timed_rest), mw(timed_rest - zero_rest)] if timed else []))
    lines += rst_table(["Stage", "Fan-in", "Fan-out", "Cells", "mW zero-delay"]
                       + (["mW timed", "glitch mW"] if timed else []), body, "lllrr" + ("rr" if timed else ""))
    record = {"unit": unit, "rows": records, "unit_zero_mw": 1e3 * total_zero,
              "unit_timed_mw": 1e3 * total_timed if timed else None,
              "logic_between": [{"stage": stage, "fan_in": source, "fan_out": sink, "cells": entry["cells"],
                                 "zero_mw": 1e3 * entry["zero"],
                                 **({"timed_mw": 1e3 * entry["timed"]} if timed else {})}
                                for (stage, source, sink), entry in ranked]}
    return lines, record


# Net toggles with and without delays

def trace_toggles(path, scope, window_ps=None):
    """Changes of every one-bit variable directly in scope (a path such as TOP/txdfe_tb/dut) of a
    VCD trace, from its first value on; and the trace's span in its time unit."""
    wanted = scope.split("/")
    stack = []
    codes = defaultdict(list)
    vectors = defaultdict(list)
    counts = {}
    last = {}
    first_time = last_time = None
    try:
        with open(path, "rb") as trace:
            for raw in trace:
                line = raw.strip()
                if not line:
                    continue
                head = line[:1]
                if head == b"#":
                    now = int(line[1:])
                    first_time = now if first_time is None else first_time
                    last_time = now
                elif head in b"01xXzZ" and len(line) > 1:
                    code = line[1:]
                    if code in codes:
                        value = head if head in b"01" else b"x"
                        before = last.get(code)
                        if before is not None and before != b"x" and value != b"x" and value != before:
                            for name in codes[code]:
                                counts[name] += 1
                        last[code] = value
                elif head in b"bB" and b" " in line:
                    value, code = line[1:].split(None, 1)
                    if code in vectors:
                        for name, width, low, step in vectors[code]:
                            bits = value.rjust(width, b"x" if value[:1] in b"xXzZ" else b"0")[-width:]
                            for index in range(width):
                                bit = bits[width - 1 - index:width - index]
                                bit = bit if bit in (b"0", b"1") else b"x"
                                key = f"{name}[{low + step * index}]"
                                before = last.get((code, index))
                                if before is not None and before != b"x" and bit != b"x" and bit != before:
                                    counts[key] += 1
                                last[(code, index)] = bit
                elif line.startswith(b"$scope"):
                    stack.append(line.split()[2].decode())
                elif line.startswith(b"$upscope"):
                    stack.pop()
                elif line.startswith(b"$var") and stack == wanted:
                    words = line.split()
                    if len(words) >= 6 and words[2] == b"1":
                        name = words[4].decode()
                        if len(words) >= 7 and words[5].startswith(b"["):
                            name += words[5].decode()
                        codes[words[3]].append(name)
                        counts[name] = 0
                    elif len(words) >= 7 and words[1] == b"wire":
                        bounds = re.fullmatch(r"\[(\d+):(\d+)\]", words[5].decode())
                        if bounds:
                            high, low = int(bounds.group(1)), int(bounds.group(2))
                            width = abs(high - low) + 1
                            if width == int(words[2]):
                                name = words[4].decode()
                                vectors[words[3]].append((name, width, low, 1 if high >= low else -1))
                                for index in range(width):
                                    counts[f"{name}[{low + (1 if high >= low else -1) * index}]"] = 0
    except (OSError, ValueError, IndexError) as error:
        raise BreakdownError(f"trace {path}: {error}")
    if not counts:
        raise BreakdownError(f"trace {path}: no one-bit variable in scope {scope}")
    return counts, (first_time, last_time)


def saif_toggles(path, scope):
    import saif_pins
    try:
        nets, duration, timescale = saif_pins.read_nets(path, scope)
    except saif_pins.SaifError as error:
        raise BreakdownError(str(error))
    counts = {}
    for name, fields in nets.items():
        match = re.search(r"\(TC\s+(\d+)\)", fields)
        if match is None:
            raise BreakdownError(f"activity {path}: net {name} has no TC")
        counts[name] = int(match.group(1))
    span = re.fullmatch(r"\(DURATION\s+(\d+)\)", duration)
    if span is None or timescale.replace(" ", "") != "(TIMESCALE1ps)":
        raise BreakdownError(f"activity {path}: {timescale} {duration}, not ps")
    return counts, int(span.group(1))


def register_name(name):
    return re.split(r"[\[$]", name, maxsplit=1)[0]


def toggle_section(state, design, clocks, attribution, staging, runs, zero_counts, timed_counts, span,
                   period_ps, failures, rows=25):
    """Nets that toggle more often with delays than without: the largest, where the extra
    toggles start, and the D pins of the flops that see them."""
    nets = set(design.driver) | set(design.sinks)
    compared = [net for net in nets if net in timed_counts]
    lacking_zero = [net for net in compared if net not in zero_counts]
    if len(compared) < 0.95 * len(nets):
        failures.append(f"{state} toggles: only {len(compared)} of {len(nets)} nets in the timed activity")
    if lacking_zero:
        failures.append(f"{state} toggles: {len(lacking_zero)} nets of the timed activity are not in the trace, "
                        f"e.g. {', '.join(sorted(lacking_zero)[:3])}")
    extra = {net: timed_counts[net] - zero_counts.get(net, 0) for net in compared}

    def owner(name):
        if name == "PORT":
            return "port"
        unit = attribution.unit.get(name)
        if staging and unit == staging.split_unit:
            return f"{unit} {staging.stage.get(name) or 'unplaced'}"
        return unit or "other"

    cycles = span / period_ps
    lines = ["", f"{state}: toggles with and without delays", "-" * (len(state) + 36), "",
             f"{len(compared)} nets; {sum(zero_counts.get(net, 0) for net in compared)} toggles zero-delay, "
             f"{sum(timed_counts[net] for net in compared)} timed, over {span / 1000:.3f} ns "
             f"({cycles:.0f} dsp_clk cycles).", ""]

    # The glitch part of a flop is its D pin's only while every flop output toggles alike
    outputs = [net for name in design.instances if design.kind(name) == "flop" for net in design.outputs[name]
               if net in timed_counts]
    differ = [net for net in outputs if zero_counts.get(net, 0) != timed_counts[net]]
    lines += [f"Flop outputs: {len(outputs)}, {sum(zero_counts.get(net, 0) for net in outputs)} toggles zero-delay, "
              f"{sum(timed_counts[net] for net in outputs)} timed, {len(differ)} differ.", ""]
    if differ:
        failures.append(f"{state} toggles: {len(differ)} flop outputs toggle differently with delays, such as "
                        + ", ".join(f"{net} ({zero_counts.get(net, 0)} zero-delay, {timed_counts[net]} timed)"
                                    for net in sorted(differ)[:3]))

    # Where the extra toggles start: a cell's own share is what its output has beyond its worst input
    generated = defaultdict(lambda: [0, 0, 0])
    for name in attribution.data_cells:
        outs = design.outputs[name]
        if not outs:
            continue
        inputs = [extra.get(net, 0) for _, net in design.inputs[name]]
        own = max(0, max(extra.get(net, 0) for net in outs) - max(inputs, default=0))
        key = owner(name)
        generated[key][0] += 1
        generated[key][1] += own
        generated[key][2] += sum(max(0, extra.get(net, 0)) for net in outs)
    lines += ["Extra toggles on the outputs of data cells by owner; own: what a cell's output has beyond its "
              "busiest input:", ""]
    ranked = sorted(generated.items(), key=lambda kv: -kv[1][2])
    lines += rst_table(["Owner", "Data cells", "Extra toggles", "Own extra toggles", "Per cycle"],
                       [[key, count, total, own, f"{total / cycles:.1f}"] for key, (count, own, total) in ranked
                        if total][:rows], "lrrrr")

    # The same inside the staged unit, by the stages on the two sides of each cell
    if staging:
        unit = staging.split_unit
        groups = defaultdict(lambda: [0, 0, 0])
        for name in attribution.data_cells:
            if attribution.unit.get(name) != unit or not design.outputs[name]:
                continue
            fanin, data, control = staging.sides(name)
            outward = data if staging.real_units(data) else control
            key = (staging.stage.get(name) or "unplaced", stage_names(staging, staging.keys(fanin)),
                   stage_names(staging, staging.keys(outward)))
            inputs = [extra.get(net, 0) for _, net in design.inputs[name]]
            outs = max(extra.get(net, 0) for net in design.outputs[name])
            groups[key][0] += 1
            groups[key][1] += max(0, outs - max(inputs, default=0))
            groups[key][2] += max(0, outs)
        lines += ["", f"{unit} data cells by the stages of their fan-in and fan-out registers, most own extra "
                  "toggles first:", ""]
        ranked_groups = sorted(groups.items(), key=lambda kv: (-kv[1][1], kv[0]))[:12]
        lines += rst_table(["Stage", "Fan-in", "Fan-out", "Cells", "Extra toggles", "Own extra toggles"],
                           [[*key, count, total, own] for key, (count, own, total) in ranked_groups], "lllrrr")

    # The largest nets
    top = sorted(compared, key=lambda net: (-extra[net], net))[:rows]
    lines += ["", "Nets with the most extra toggles:", ""]
    body = []
    for net in top:
        driver, pin = design.driver.get(net, ("none", ""))
        master = design.master(driver) if driver in design.instances else driver
        loads = Counter(design.kind(sink) if sink in design.instances else "port" for sink, _ in design.sinks[net])
        body.append([net, f"{driver}/{pin}", master, owner(driver), zero_counts.get(net, 0), timed_counts[net],
                     ", ".join(f"{count} {kind}" for kind, count in sorted(loads.items()))])
    lines += rst_table(["Net", "Driver", "Master", "Owner", "Zero-delay", "Timed", "Loads"], body, "llllrrl")

    # Flop D pins by register
    registers = defaultdict(lambda: {"flops": 0, "clock": 0, "zero": 0, "timed": 0, "owner": None,
                                     "zero_mw": 0.0, "timed_mw": 0.0})
    for name in design.instances:
        if design.kind(name) != "flop":
            continue
        unit = attribution.unit.get(name)
        if staging and unit != staging.split_unit:
            continue
        master = design.master(name)
        pins = dict(design.inputs[name])
        clock = pins.get(design.cells[master]["clock"])
        data = pins.get("D")
        if data is None or clock is None:
            continue
        entry = registers[register_name(name)]
        entry["flops"] += 1
        entry["zero_mw"] += 1e3 * runs["zero"][name]["total"]
        entry["timed_mw"] += 1e3 * runs["timed"][name]["total"] if "timed" in runs else 0.0
        entry["clock"] += timed_counts.get(clock, 0) // 2
        entry["zero"] += zero_counts.get(data, 0)
        entry["timed"] += timed_counts.get(data, 0)
        entry["owner"] = owner(name)
    ranked = sorted(registers.items(), key=lambda kv: (-(kv[1]["timed"] - kv[1]["zero"]), kv[0]))
    lines += ["", "Flop D pins by register, largest extra toggles first (clock: rising edges a flop, "
              "per cycle):", ""]
    lines += rst_table(["Register", "Owner", "Flops", "Clock", "D zero-delay", "D timed", "D per flop and clock",
                        "mW zero-delay", "mW timed"],
                       [[register, entry["owner"], entry["flops"], f"{entry['clock'] / entry['flops'] / cycles:.2f}",
                         entry["zero"], entry["timed"], f"{entry['timed'] / max(entry['clock'], 1):.2f}",
                         f"{entry['zero_mw']:.3f}", f"{entry['timed_mw']:.3f}"]
                        for register, entry in ranked[:rows]], "llrrrrrrr")
    record = {"nets": len(compared), "cycles": cycles,
              "by_owner": {key: {"logic_cells": count, "extra": total, "own_extra": own}
                           for key, (count, own, total) in generated.items()},
              "top_nets": [{"net": net, "zero": zero_counts.get(net, 0), "timed": timed_counts[net]} for net in top],
              "registers": {register: entry for register, entry in registers.items()}}
    return lines, record


def listening_budget(clocks, below, dsp_buffers, row_of, hold_of, runs, full_total, full_timed, timed):
    zero = runs["zero"]
    late = runs.get("timed")

    def late_sum(names):
        return sum(late[name]["total"] for name in names) if timed else 0.0

    # (a) Root-tree buffers with only transmit units below
    transmit = [name for name in dsp_buffers if below.get(name) and below[name] <= TRANSMIT_UNITS]
    shared = [name for name in dsp_buffers if name not in transmit]
    tops = [name for name in transmit if clocks.parent[name] not in transmit]

    # (b) The energy unit's logic
    energy_cells = [name for name, key in row_of.items() if key == ("unit", f"{ENERGY_UNIT} logic")]

    # (c) Hold cells that toggle, by class
    hold_rows = {cls: [0, []] for cls in HOLD_CLASSES}
    for name, (_, cls, _) in hold_of.items():
        hold_rows[cls][0] += 1
        moving = zero[name]["internal"] + zero[name]["switching"] > 0
        if timed:
            moving = moving or late[name]["internal"] + late[name]["switching"] > 0
        if moving:
            hold_rows[cls][1].append(name)

    lines = ["", "Listening budget", "----------------", "",
             f"From the listen state's rows; shares of full load ({mw(full_total)} mW zero-delay"
             + (f", {mw(full_timed)} mW timed" if timed else "") + "). Transmit units: "
             + ", ".join(sorted(TRANSMIT_UNITS, key=unit_rank)) + ".", ""]
    header = ["Item", "mW zero-delay", "% of full load"]
    if timed:
        header += ["mW timed", "% of full load", "glitch mW"]
    body = []
    budget = {"full_load_mw": 1e3 * full_total, "full_load_timed_mw": 1e3 * full_timed if timed else None}

    def add(key, text, names, **extra):
        value = sum(zero[name]["total"] for name in names)
        value_late = late_sum(names)
        line = [text, mw(value), f"{100 * value / full_total:.2f}"]
        item = {"cells": len(names), "zero_mw": 1e3 * value, "zero_pct_of_full_load": 100 * value / full_total,
                **extra}
        if timed:
            line += [mw(value_late), f"{100 * value_late / full_timed:.2f}", mw(value_late - value)]
            item.update({"timed_mw": 1e3 * value_late, "timed_pct_of_full_load": 100 * value_late / full_timed,
                         "glitch_mw": 1e3 * (value_late - value)})
        body.append(line)
        budget[key] = item

    add("dsp_clk_transmit_only", f"[a] dsp_clk tree, transmit-only branches ({len(transmit)} buffers)",
        transmit, tops=sorted(tops))
    add("dsp_clk_shared", f"[a] dsp_clk tree, branches that also feed other units ({len(shared)} buffers)", shared)
    add("energy_logic", f"[b] {ENERGY_UNIT} logic ({len(energy_cells)} cells)", energy_cells)
    for cls in HOLD_CLASSES:
        count, names = hold_rows[cls]
        if count:
            add(f"hold {cls}", f"[c] hold cells, {cls}: {len(names)} of {count} toggle", names, class_cells=count)
    lines += rst_table(header, body, "lrr" + ("rrr" if timed else ""))

    lines += ["", "Transmit-only subtrees of the dsp_clk tree by top buffer (a region gate on each would "
              "stop the subtree in LISTEN):", ""]
    top_rows = []
    for top in tops:
        members = [name for name in transmit if top in ancestors(clocks, name)]
        value = sum(zero[name]["total"] for name in members)
        top_rows.append([top, clocks.depth(top), len(members), ", ".join(sorted(below[top], key=unit_rank)),
                         mw(value), f"{100 * value / full_total:.2f}", value])
    top_rows.sort(key=lambda line: (-line[6], line[0]))
    lines += rst_table(["Top buffer", "Level", "Buffers", "Units below", "mW zero-delay", "% of full load"],
                       [line[:6] for line in top_rows], "lrrlrr")
    budget["dsp_clk_transmit_only"]["subtrees"] = [
        {"top": line[0], "level": line[1], "buffers": line[2], "units_below": line[3].split(", "),
         "zero_mw": 1e3 * line[6]} for line in top_rows]
    if not timed:
        lines += ["", "Glitch share: no timed reports given, zero-delay only."]
    return lines, budget


if __name__ == "__main__":
    sys.exit(main())
