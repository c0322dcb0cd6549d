#!/usr/bin/env python3
"""Register-to-register hold buffers of a routed netlist by the clock branches of the
flops that launch and capture their paths.

Every hold cell is classed by the registers, macros and ports around it, and each
register-to-register one is traced back to its launching flops and on to its capturing
flops and clock gates. A flop's branch is the listening branch when no region gate lies
above it, else the unit gate below the region gate; without a region gate in the netlist
the flops go by unit alone. With the timer's table of the same paths (hold_skew.tcl) the
clock skew at the fast and the slow corner is summed up by branch pair as well.
"""
import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (  # noqa: E402
    CELL_LIB, MACRO_LIBS, NO_POWER_MASTER, SCAN_PORTS, RESET_PORTS, ADC_PORT, SYNC_FIRST,
    HOLD_NAME, DELAY_MASTER, Attribution, BreakdownError, ClockTrees, Design, named_unit)

REGION_GATE = "u_tx_gate.u_cell"
LISTENING = "listening"
TRUNK = "trunk"
REG_TO_REG = "register to register"
CLASS_ORDER = ["SRAM inputs", "ADC inputs", "SRAM outputs", "scan", "crossings", REG_TO_REG, "other"]

# Hold exceptions of the constraints: launch name pattern and the capture clock they
# leave without a hold check
HOLD_FALSE = [
    (re.compile(r"^u_apb_bridge\.(req|we|addr|wdata)"), "dsp_clk"),
    (re.compile(r"^u_regs\.(ack|rdata|slverr)"), "apb_clk"),
]
SCAN_DATA_PINS = {"SCD", "SCE"}


class HoldPathError(Exception):
    pass


def fail(message):
    print(f"hold paths: FAIL: {message}")
    sys.exit(1)


# Inputs

def netlist_of(path):
    """The netlist and the layout to check it against, from either file's name."""
    path = Path(path)
    if path.suffix == ".def":
        netlist = path.with_suffix(".v")
        if not netlist.is_file():
            raise HoldPathError(f"no netlist {netlist} beside {path}; write one from the DEF first")
        return netlist, path
    if path.suffix == ".v":
        layout = path.with_suffix(".def")
        return path, layout if layout.is_file() else None
    raise HoldPathError(f"{path}: neither a netlist (.v) nor a layout (.def)")


def check_layout(path, design):
    """Every cell of the layout but fill, decap and antenna cells is in the netlist."""
    masters = {}
    inside = False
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
    if not masters:
        raise HoldPathError(f"layout {path}: no COMPONENTS")
    differ = [name for name, master in masters.items()
              if not NO_POWER_MASTER.match(master)
              and (name not in design.instances or design.master(name) != master)]
    differ += [name for name in design.instances if name not in masters]
    if differ:
        raise HoldPathError(f"layout {path} and its netlist differ in {len(differ)} cells, "
                            f"e.g. {', '.join(differ[:5])}")
    return len(masters)


def read_timing(path):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise HoldPathError(f"timing table {path}: {error}")
    if not rows:
        raise HoldPathError(f"timing table {path}: no rows")
    numbers = ["slack_fast", "slack_slow", "hold_delay_fast", "hold_delay_slow", "worst_slack",
               "launch_fast_early", "launch_fast_late", "capture_fast_early", "capture_fast_late",
               "launch_slow_early", "launch_slow_late", "capture_slow_early", "capture_slow_late"]
    for number, row in enumerate(rows, 2):
        try:
            for field in numbers:
                row[field] = float(row[field])
            row["rank"] = int(row["rank"])
        except (KeyError, TypeError, ValueError) as error:
            raise HoldPathError(f"timing table {path}:{number}: unreadable row: {error}")
    return rows


# Tracing

class Tracer:
    def __init__(self, design, clocks, attribution, gate):
        self.design = design
        self.clocks = clocks
        self.attribution = attribution
        self.gate = gate

    def starts(self, name):
        """Flops, macros and ports that reach the cell's inputs through logic."""
        design = self.design
        found = set()
        seen = {name}
        queue = deque(net for _, net in design.inputs[name])
        while queue:
            source = design.driver.get(queue.popleft())
            if source is None:
                continue
            cell, pin = source
            if cell == "PORT":
                found.add(("port", pin))
            elif cell in seen:
                continue
            elif self.attribution.is_data_cell(cell):
                seen.add(cell)
                queue.extend(net for _, net in design.inputs[cell])
            elif design.kind(cell) in ("flop", "macro"):
                seen.add(cell)
                found.add((design.kind(cell), cell))
        return found

    def ends(self, name):
        """Flop, gate and macro pins and ports that the cell's output reaches through logic."""
        design = self.design
        found = set()
        seen = {name}
        queue = deque(design.outputs[name])
        while queue:
            for cell, pin in design.sinks[queue.popleft()]:
                if cell == "PORT":
                    found.add(("port", pin, None))
                elif self.attribution.is_data_cell(cell):
                    if cell not in seen:
                        seen.add(cell)
                        queue.extend(design.outputs[cell])
                elif design.kind(cell) in ("flop", "gate", "macro"):
                    found.add((design.kind(cell), cell, pin))
        return found

    def clock(self, name):
        return self.clocks.sink_port.get(name)

    def timed(self, start, end):
        """Whether the constraints leave a hold check between a start and an end."""
        kind, name = start
        if kind == "port" and name in RESET_PORTS:
            return False
        if kind != "port" and end[0] != "port":
            for pattern, clock in HOLD_FALSE:
                if pattern.match(name) and self.clock(end[1]) == clock:
                    return False
        return True

    def pair_class(self, start, end):
        """Class of one start and end, in the order of the flow's endpoint classes."""
        start_kind, start_name = start
        end_kind, end_name, end_pin = end
        if end_kind == "macro":
            return "SRAM inputs"
        if start_kind == "port" and ADC_PORT.match(start_name):
            return "ADC inputs"
        if start_kind == "macro":
            return "SRAM outputs"
        if end_pin in SCAN_DATA_PINS or (start_kind == "port" and SCAN_PORTS.match(start_name)
                                         and start_name != "test_mode"):
            return "scan"
        start_clock = self.clock(start_name) if start_kind != "port" else None
        end_clock = self.clock(end_name) if end_kind != "port" else None
        if ((end_kind == "flop" and SYNC_FIRST.search(end_name))
                or (start_clock and end_clock and start_clock != end_clock)):
            return "crossings"
        if start_kind == "flop" and end_kind in ("flop", "gate"):
            return REG_TO_REG
        return "other"

    def classify(self, name):
        """Class of a hold cell: the first class that a timed start and end around it fit."""
        starts, ends = self.starts(name), self.ends(name)
        classes = {self.pair_class(start, end) for start in starts for end in ends if self.timed(start, end)}
        if not classes:
            return "untimed", starts, ends
        return min(classes, key=CLASS_ORDER.index), starts, ends

    def gates_above(self, name):
        gates = []
        gate = self.clocks.gate_above.get(name) if self.design.kind(name) == "gate" else \
            self.clocks.sink_gate.get(name)
        while gate is not None:
            gates.append(gate)
            gate = self.clocks.gate_above.get(gate)
        return gates

    def unit(self, name):
        return self.attribution.unit.get(name) or named_unit(name) or "(top)"

    def branch(self, name):
        """Branch and unit of a flop or gate: (branch, unit)."""
        clock = self.clock(name)
        if clock is None:
            raise HoldPathError(f"{name} sits on no clock tree")
        if clock != "dsp_clk":
            return clock, self.unit(name)
        if self.gate is None:
            return clock, self.unit(name)
        gates = self.gates_above(name)
        if name == self.gate:
            return LISTENING, "region gate"
        if self.gate not in gates:
            return LISTENING, self.unit(name)
        below = gates.index(self.gate)
        if below == 0:
            return TRUNK, f"{self.unit(name)} (no unit gate)"
        return TRUNK, self.unit(gates[below - 1])


def label(branch):
    return " ".join(branch)


# Tables

def table(header, rows, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("-" * width for width in widths)

    def render(cells):
        return "  ".join(str(cell).ljust(width) if side == "l" else str(cell).rjust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()
    return [render(header), rule, *[render(row) for row in rows]]


def branch_rank(text):
    order = [LISTENING, TRUNK, "dsp_clk", "apb_clk"]
    head = text.split(" ")[0]
    return (order.index(head) if head in order else len(order), text)


def mean(values):
    return f"{statistics.fmean(values):.3f}" if values else "-"


def skew_section(rows, tracer):
    """Skew at both corners by branch pair, from the worst path of each cell."""
    lines = []
    worst = [row for row in rows if row["rank"] == 1]
    groups = defaultdict(list)
    for row in worst:
        launch = tracer.branch(row["launch"])
        capture = tracer.branch(row["capture"])
        groups[(launch[0], capture[0])].append(row)
        groups[(label(launch), label(capture))].append(row)
        row["pair"] = (label(launch), label(capture))

    def skew(row, corner):
        return row[f"capture_{corner}_late"] - row[f"launch_{corner}_late"]

    header = ["launch", "capture", "cells", "skew fast", "skew slow", "slow-fast", "slack fast",
              "slack slow", "hold delay", "bare slack", "bare<0", "bare<0.1"]
    body = []
    for key in sorted(groups, key=lambda key: (len(key[0].split(" ")) > 1, branch_rank(key[0]),
                                               branch_rank(key[1]))):
        group = groups[key]
        bare = [row["slack_fast"] - row["hold_delay_fast"] for row in group]
        body.append([*key, len(group),
                     mean([skew(row, "fast") for row in group]),
                     mean([skew(row, "slow") for row in group]),
                     mean([skew(row, "slow") - skew(row, "fast") for row in group]),
                     mean([row["slack_fast"] for row in group]),
                     mean([row["slack_slow"] for row in group]),
                     mean([row["hold_delay_fast"] for row in group]),
                     mean(bare),
                     sum(1 for value in bare if value < 0),
                     sum(1 for value in bare if value < 0.1)])
    lines.append("Worst func-mode hold path of each register-to-register hold cell, on the timer's")
    lines.append("parasitics. Means in ns. Skew is the capture flop's late clock arrival less the launch")
    lines.append("flop's, at the fast and the slow corner. Hold delay is the delay of the hold cells on")
    lines.append("the path at the fast corner, and bare slack the fast slack less that delay, which")
    lines.append("counts how many paths would miss hold (bare<0) or the routing stage's margin")
    lines.append("(bare<0.1) without them. Branch rows come first, then the rows by unit.")
    lines.append("")
    lines += table(header, body, "llrrrrrrrrrr")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed netlist (.v), or layout (.def) with its netlist beside it")
    parser.add_argument("--gate", default=REGION_GATE, help="region clock gate; the flops go by unit without it")
    parser.add_argument("--timing", help="the timer's table of the same layout's paths (hold_skew.tcl)")
    parser.add_argument("--lib", default=str(CELL_LIB))
    parser.add_argument("--macro-lib", nargs="+", default=[str(path) for path in MACRO_LIBS])
    parser.add_argument("--out", help="file for the report")
    args = parser.parse_args()

    try:
        netlist, layout = netlist_of(args.layout)
        for path in [netlist, layout, args.lib, *args.macro_lib, args.timing]:
            if path and not Path(path).is_file():
                raise HoldPathError(f"missing input {path}")
        design = Design(netlist, args.lib, args.macro_lib)
        layout_cells = check_layout(layout, design) if layout else None
        clocks = ClockTrees(design)
        attribution = Attribution(design, clocks)
        gate = args.gate if args.gate in design.instances else None
        if gate is not None and design.kind(gate) != "gate":
            raise HoldPathError(f"{gate} is no clock gate")
        tracer = Tracer(design, clocks, attribution, gate)
        timing = read_timing(args.timing) if args.timing else None

        cells = [(name, "buffer" if HOLD_NAME.match(name) else "delay cell")
                 for name, (master, _) in design.instances.items()
                 if not clocks.is_clock_cell(name) and (HOLD_NAME.match(name) or DELAY_MASTER.match(master))]
        if not any(kind == "buffer" for _, kind in cells):
            raise HoldPathError(f"{netlist}: no cell named like a hold buffer")

        classes = Counter()
        pair_cells = Counter()
        pair_flops = Counter()
        branch_cells = Counter()
        mixed = 0
        reg_cells = {}
        for name, kind in sorted(cells):
            cell_class, starts, ends = tracer.classify(name)
            classes[(cell_class, kind)] += 1
            if cell_class != REG_TO_REG or kind != "buffer":
                continue
            launches = {start[1] for start in starts if start[0] == "flop"}
            captures = {end[1] for end in ends if end[0] in ("flop", "gate") and end[2] not in SCAN_DATA_PINS}
            pairs = Counter()
            branches = set()
            for launch in launches:
                for capture in captures:
                    if not tracer.timed(("flop", launch), ("flop", capture, None)):
                        continue
                    key = (tracer.branch(launch), tracer.branch(capture))
                    pairs[(label(key[0]), label(key[1]))] += 1
                    branches.add((key[0][0], key[1][0]))
            if len(pairs) > 1:
                mixed += 1
            for pair, count in pairs.items():
                pair_cells[pair] += 1
                pair_flops[pair] += count
            for pair in branches:
                branch_cells[pair] += 1
            reg_cells[name] = pairs
        skew = skew_section(timing, tracer) if timing else None
    except (HoldPathError, BreakdownError, OSError, UnicodeDecodeError) as error:
        fail(error)

    lines = [f"Hold cells of {args.layout}"]
    if layout_cells:
        lines.append(f"The netlist holds every cell of the layout but its fill ({layout_cells} components).")
    lines.append("Region gate: " + (gate if gate else f"none ({args.gate} is not in the netlist), "
                                    "so the flops go by clock and unit"))
    lines.append("")
    lines.append("Hold cells by class, from the registers, macros and ports around each. A cell takes the")
    lines.append("first class in the flow's order that a start and end with a hold check fit.")
    lines.append("")
    body = [[cell_class, classes[(cell_class, "buffer")], classes[(cell_class, "delay cell")]]
            for cell_class in CLASS_ORDER + ["untimed"]
            if classes[(cell_class, "buffer")] or classes[(cell_class, "delay cell")]]
    body.append(["total", sum(v for (c, k), v in classes.items() if k == "buffer"),
                 sum(v for (c, k), v in classes.items() if k == "delay cell")])
    lines += table(["class", "buffers", "delay cells"], body, "lrr")
    lines.append("")

    lines.append(f"Register-to-register hold buffers ({len(reg_cells)}) by the branches of their launching")
    lines.append("and capturing flops. A buffer counts once in each pair that its fan-in and fan-out")
    lines.append(f"hold; {mixed} buffers lie on paths of more than one pair. Flop pairs counts launch and")
    lines.append("capture flops through the buffer.")
    lines.append("")
    if gate:
        body = [[*pair, count] for pair, count in sorted(branch_cells.items(),
                                                         key=lambda item: (branch_rank(item[0][0]),
                                                                           branch_rank(item[0][1])))]
        lines += table(["launch branch", "capture branch", "buffers"], body, "llr")
        lines.append("")
    body = [[*pair, pair_cells[pair], pair_flops[pair]]
            for pair in sorted(pair_cells, key=lambda pair: (branch_rank(pair[0]), branch_rank(pair[1])))]
    lines += table(["launch", "capture", "buffers", "flop pairs"], body, "llrr")

    if timing:
        timed_cells = {row["cell"] for row in timing}
        lines.append("")
        lines.append(f"The timer's table {args.timing} holds {len(timed_cells)} register-to-register hold "
                     f"cells, {len(timed_cells & set(reg_cells))} of them classed so here; "
                     f"{len(set(reg_cells) - timed_cells)} classed so here only, "
                     f"{len(timed_cells - set(reg_cells))} there only.")
        lines.append("")
        lines += skew

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
