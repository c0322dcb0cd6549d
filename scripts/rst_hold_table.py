#!/usr/bin/env python3
"""Tables from rst_hold.tcl: hold of the endpoints whose worst path starts at dsp_rst_n, by
capturing unit, with their clock arrivals against each clock's mean, and the endpoint slack
of one view against another by endpoint class."""
import argparse
import csv
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_paths import REGION_GATE, Tracer, table  # noqa: E402
from power_breakdown import CELL_LIB, MACRO_LIBS, Attribution, ClockTrees, Design  # noqa: E402

FAST_SCENES = ["func_fast", "shift_fast", "func_handoff_fast", "shift_handoff_fast"]
CLASSES = ["SRAM inputs", "ADC inputs", "SRAM outputs", "scan", "crossings", "register to register",
           "ports in/out", "other"]
MARGIN = 0.1


class TableError(Exception):
    pass


def rows_of(path):
    if not Path(path).is_file():
        raise TableError(f"no file {path}")
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise TableError(f"{path}: no rows")
    return rows


class View:
    def __init__(self, prefix):
        self.prefix = prefix
        self.ends = {}
        for row in rows_of(f"{prefix}_ends.tsv"):
            self.ends[(row["scene"], row["endpoint"])] = (float(row["slack"]), row["startpoint"], row["class"])
        self.rst = defaultdict(dict)
        for row in rows_of(f"{prefix}_rst.tsv"):
            key = (row["scene"], row["endpoint"])
            clock = row["launch_clock"]
            if clock not in self.rst[key] or float(row["slack"]) < self.rst[key][clock]["slack"]:
                self.rst[key][clock] = {name: (float(value) if name in ("slack", "launch", "arrival", "required",
                                                                          "hold_delay") else value)
                                        for name, value in row.items()}
        self.arrivals = defaultdict(dict)
        for row in rows_of(f"{prefix}_arrivals.tsv"):
            self.arrivals[(row["clock"], row["scene"])][row["pin"]] = float(row["arrival"])
        self.scenes = sorted({scene for scene, _ in self.ends})

    def mean(self, clock, scene):
        values = self.arrivals.get((clock, scene))
        if not values:
            raise TableError(f"{self.prefix}: no {clock} arrivals at {scene}")
        return statistics.fmean(values.values())

    def launch(self, clock, scene):
        """The launch time of the port's paths on one clock: the reference register's arrival."""
        times = sorted({round(entry[clock]["launch"], 4) for (row_scene, _), entry in self.rst.items()
                        if row_scene == scene and clock in entry})
        return times

    def worst_fast(self, endpoint):
        found = [self.ends[(scene, endpoint)] + (scene,) for scene in FAST_SCENES if (scene, endpoint) in self.ends]
        return min(found) if found else None


def endpoint_class(slack_start_class, endpoint):
    _, start, name = slack_start_class
    if name == "other" and ("/" not in start or "/" not in endpoint):
        return "ports in/out"
    return name


def fmt(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def mean(values):
    return statistics.fmean(values) if values else None


def rst_endpoints(view):
    return sorted(endpoint for endpoint in {name for _, name in view.ends}
                  if (worst := view.worst_fast(endpoint)) and worst[1] == "dsp_rst_n")


def unit_table(view, endpoints, branch_of, slow_view, title):
    groups = defaultdict(list)
    for endpoint in endpoints:
        groups[branch_of(endpoint.rsplit("/", 1)[0])].append(endpoint)
    means = {scene: view.mean("dsp_clk", scene) for scene in ("shift_fast", "shift_handoff_fast")}
    slow_mean = slow_view.mean("dsp_clk", "shift_slow")
    apb_launch = view.launch("apb_clk", "shift_handoff_fast")
    header = ["capturing unit", "ends", "hf<0.1", "hf min", "hf mean", "f min", "f mean", "pad hf",
              "cap-mean f", "cap-mean s", "cap-apb hf", "apb hf", "dsp hf"]
    body = []
    everything = []
    for unit in sorted(groups, key=lambda unit: (-len(groups[unit]), unit)):
        group = groups[unit]
        everything += group
        body.append([unit, *unit_row(view, slow_view, group, means, slow_mean, apb_launch)])
    body.append(["all", *unit_row(view, slow_view, everything, means, slow_mean, apb_launch)])
    return [title, ""] + table(header, body, "l" + "r" * 12)


def unit_row(view, slow_view, group, means, slow_mean, apb_launch):
    def slacks(scene):
        return [view.ends[(scene, endpoint)][0] for endpoint in group if (scene, endpoint) in view.ends]

    def rst_slack(clock):
        values = [view.rst[("shift_handoff_fast", endpoint)][clock]["slack"] for endpoint in group
                  if clock in view.rst.get(("shift_handoff_fast", endpoint), {})]
        return min(values) if values else None

    def capture(v, clock_scene, endpoint):
        entry = v.rst.get((clock_scene, endpoint), {})
        pin = next((item["capture_clock_pin"] for item in entry.values()), None)
        return v.arrivals[("dsp_clk", clock_scene)].get(pin)

    handoff = slacks("shift_handoff_fast")
    fast = slacks("shift_fast")
    pads = [min(view.rst[("shift_handoff_fast", endpoint)].values(), key=lambda item: item["slack"])["hold_delay"]
            for endpoint in group if ("shift_handoff_fast", endpoint) in view.rst]
    fast_capture = [value - means["shift_fast"] for endpoint in group
                    if (value := capture(view, "shift_fast", endpoint)) is not None]
    slow_capture = [value - slow_mean for endpoint in group
                    if (value := capture(slow_view, "shift_slow", endpoint)) is not None]
    apb = [value - apb_launch[0] for endpoint in group
           if apb_launch and (value := capture(view, "shift_handoff_fast", endpoint)) is not None]
    return [len(group), sum(1 for value in handoff if value < MARGIN),
            fmt(min(handoff) if handoff else None), fmt(mean(handoff)),
            fmt(min(fast) if fast else None), fmt(mean(fast)), fmt(mean(pads)),
            fmt(mean(fast_capture)), fmt(mean(slow_capture)), fmt(mean(apb)),
            fmt(rst_slack("apb_clk")), fmt(rst_slack("dsp_clk"))]


def mean_table(views):
    header = ["layout, view", "scene", "dsp mean", "dsp min", "dsp max", "dsp launch", "apb mean", "apb launch"]
    body = []
    for name, view in views:
        for scene in ("shift_fast", "shift_handoff_fast", "shift_slow"):
            if ("dsp_clk", scene) not in view.arrivals:
                continue
            dsp = view.arrivals[("dsp_clk", scene)].values()
            body.append([name, scene, fmt(view.mean("dsp_clk", scene), 4), fmt(min(dsp), 4), fmt(max(dsp), 4),
                         "/".join(f"{time:.4f}" for time in view.launch("dsp_clk", scene)) or "-",
                         fmt(view.mean("apb_clk", scene), 4),
                         "/".join(f"{time:.4f}" for time in view.launch("apb_clk", scene)) or "-"])
    return table(header, body, "llrrrrrr")


def correlation_table(route, signoff):
    header = ["scene", "class", "ends", "mean so-gr", "min so-gr", "max so-gr", "gr<0.1,so>0.1",
              "gr>0.1,so<0.1", "gr min", "so min"]
    body = []
    missing = 0
    for scene in FAST_SCENES:
        groups = defaultdict(list)
        for (row_scene, endpoint), entry in signoff.ends.items():
            if row_scene != scene:
                continue
            other = route.ends.get((scene, endpoint))
            if other is None:
                missing += 1
                continue
            groups[endpoint_class(entry, endpoint)].append((other[0], entry[0]))
        for name in CLASSES + sorted(set(groups) - set(CLASSES)):
            pairs = groups.get(name)
            if not pairs:
                continue
            deltas = [so - gr for gr, so in pairs]
            body.append([scene, name, len(pairs), fmt(mean(deltas), 4), fmt(min(deltas), 4), fmt(max(deltas), 4),
                         sum(1 for gr, so in pairs if gr < MARGIN < so),
                         sum(1 for gr, so in pairs if so < MARGIN < gr),
                         fmt(min(gr for gr, _ in pairs), 4), fmt(min(so for _, so in pairs), 4)])
    return table(header, body, "llrrrrrrrr"), missing


def branch_function(netlist, gate):
    if netlist is None:
        return lambda instance: instance.split(".")[0]
    design = Design(netlist, str(CELL_LIB), [str(path) for path in MACRO_LIBS])
    clocks = ClockTrees(design)
    tracer = Tracer(design, clocks, Attribution(design, clocks), gate if gate in design.instances else None)

    def branch(instance):
        if instance not in design.instances:
            return f"{instance.split('.')[0]} (not in netlist)"
        found = tracer.branch(instance)
        return f"{found[0]} {found[1]}" if tracer.gate else found[1]
    return branch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=5, action="append", default=[],
                        metavar=("NAME", "ROUTE", "SIGNOFF_FAST", "SIGNOFF_SLOW", "NETLIST"),
                        help="a layout's name, its three rst_hold.tcl prefixes and its netlist (or -)")
    parser.add_argument("--same-ends", action="store_true",
                        help="also tabulate every later layout at the first layout's endpoints")
    parser.add_argument("--correlate", nargs=2, metavar=("ROUTE", "SIGNOFF_FAST"),
                        help="prefixes of the two views to compare endpoint by endpoint")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = []
        views = []
        first = None
        for name, route_prefix, fast_prefix, slow_prefix, netlist in args.layout:
            route, fast, slow = View(route_prefix), View(fast_prefix), View(slow_prefix)
            views += [(f"{name}, global route", route), (f"{name}, sign-off", fast), (f"{name}, sign-off", slow)]
            branch = branch_function(None if netlist == "-" else netlist, REGION_GATE)
            endpoints = rst_endpoints(route)
            if first is None:
                first = (name, endpoints)
            elif args.same_ends:
                for view, slow_view, label in ((route, route, "routing stage's view"),
                                               (fast, slow, "sign-off's parasitics")):
                    lines += unit_table(view, first[1], branch, slow_view,
                                        f"{name}, {label}, at the {len(first[1])} endpoints of {first[0]}")
                    lines.append("")
            still = sum(1 for endpoint in endpoints if (worst := fast.worst_fast(endpoint)) and worst[1] == "dsp_rst_n")
            lines += unit_table(route, endpoints, branch, route,
                                f"{name}, routing stage's view: {len(endpoints)} endpoints whose worst fast hold "
                                f"path starts at dsp_rst_n")
            lines.append("")
            lines += unit_table(fast, endpoints, branch, slow,
                                f"{name}, sign-off's parasitics, the same {len(endpoints)} endpoints "
                                f"({still} of them still worst from dsp_rst_n)")
            lines.append("")
        if views:
            lines += ["Clock arrivals (ns), midway between early and late, over every rising-edge register of",
                      "each clock. Launch is the arrival of the reference register that the dsp_rst_n paths",
                      "start from on that clock, as the timer used it.", ""]
            lines += mean_table(views)
        if args.correlate:
            route, signoff = View(args.correlate[0]), View(args.correlate[1])
            body, missing = correlation_table(route, signoff)
            lines += ["", f"Endpoint hold slack, sign-off ({args.correlate[1]}) less global route "
                      f"({args.correlate[0]}), ns; {missing} sign-off endpoints have no match.", ""]
            lines += body
    except TableError as error:
        print(f"rst hold table: FAIL: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
