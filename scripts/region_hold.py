#!/usr/bin/env python3
"""Hold model of a region clock gate, from the flat design that Yosys writes as JSON."""
import argparse
import collections
import json
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}


def fail(message):
    print("region_hold: " + message, file=sys.stderr)
    sys.exit(1)


class Model:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.next_bit = 1 + max(
            [b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)]
            + [b for c in self.cells.values() for bits in c["connections"].values() for b in bits if isinstance(b, int)])
        self.count = 0
        self.port_bits = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int) and port["direction"] == "input":
                    self.port_bits[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def add(self, kind, parameters, connections, directions):
        self.count += 1
        name = "$region_hold$%d" % self.count
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return name

    def binary(self, kind, a, b):
        y = self.bits(1)
        self.add(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": [a], "B": [b], "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y[0]

    def unary(self, kind, a):
        y = self.bits(1)
        self.add(kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": 1},
                 {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        return y[0]

    def mux(self, low, high, select):
        y = self.bits(len(low))
        self.add("$mux", {"WIDTH": len(low)}, {"A": low, "B": high, "S": [select], "Y": y},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def differ(self, a, b):
        y = self.bits(1)
        self.add("$ne", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(a), "B_WIDTH": len(b), "Y_WIDTH": 1},
                 {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y[0]

    def any_of(self, bits):
        if not bits:
            return "0"
        return self.unary("$reduce_or", bits)

    def output(self, name, bit):
        self.module["ports"][name] = {"direction": "output", "bits": [bit]}
        self.module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}

    def clock_path(self, bit):
        """Gates from a clock pin back to an input port, nearest first."""
        chain = []
        while bit not in self.port_bits:
            if bit not in self.driver:
                fail("clock net %s has no driver" % bit)
            name, port, _ = self.driver[bit]
            if self.cells[name]["type"] != GATE_CELL or port != "GCLK":
                fail("clock net %s comes from %s, not from a clock gate" % (bit, name))
            chain.append(name)
            bit = self.cells[name]["connections"]["CLK"][0]
        return self.port_bits[bit], chain


def unit_of(*names):
    for name in names:
        match = re.search(r"\b(u_\w+)\.", name)
        if match:
            return match.group(1)
    return "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat design, Yosys JSON")
    parser.add_argument("model", help="hold model to write, Yosys JSON")
    parser.add_argument("--top", default="txdfe")
    parser.add_argument("--gate", required=True, help="instance of the region gate's cell")
    parser.add_argument("--clock", required=True, help="root clock port")
    parser.add_argument("--cut", action="append", default=[], help="clock port whose flops become free")
    parser.add_argument("--report", required=True, help="flop list to write")
    args = parser.parse_args()

    # Every flop goes on the root clock, and the gates on its clock path become
    # its load enable (GATE or SCE of each, ANDed), so that a step of the model
    # is a cycle of the root clock. The region gate is left open, so the model
    # is the design without it. Flops on a cut clock (the host bus) give any
    # value in every cycle.
    design = json.load(open(args.design))
    module = design["modules"][args.top]
    model = Model(module)
    cells = model.cells
    if args.gate not in cells or cells[args.gate]["type"] != GATE_CELL:
        fail("no clock gate %s in %s" % (args.gate, args.top))
    kinds = {cell["type"] for cell in cells.values()}
    unknown = {kind for kind in kinds if ("dff" in kind or "latch" in kind or "mem" in kind) and kind not in FLOP_TYPES}
    if unknown:
        fail("state cells the model does not take: %s" % ", ".join(sorted(unknown)))

    # a flop is named by the public net on its output, the one in the deepest
    # instance where there are several
    net_of = {}
    for net, entry in sorted(module["netnames"].items(), key=lambda item: (-item[0].count("."), item[0])):
        for bit in entry["bits"]:
            if isinstance(bit, int) and not entry.get("hide_name", 0):
                net_of.setdefault(bit, net)

    gates = [name for name, cell in cells.items() if cell["type"] == GATE_CELL]
    gate_open = {}
    for name in gates:
        pins = cells[name]["connections"]
        gate_open[name] = model.binary("$or", pins["GATE"][0], pins["SCE"][0])
    region_open = gate_open[args.gate]

    chain_cache = {}

    def chain_enable(chain):
        chain = tuple(g for g in chain if g != args.gate)
        if chain not in chain_cache:
            if not chain:
                chain_cache[chain] = None
            else:
                bit = gate_open[chain[0]]
                for gate in chain[1:]:
                    bit = model.binary("$and", bit, gate_open[gate])
                chain_cache[chain] = bit
        return chain_cache[chain]

    # gates under the region gate
    cover_misses = []
    for name in gates:
        root, chain = model.clock_path(cells[name]["connections"]["CLK"][0])
        if args.gate in chain:
            enable = chain_enable(chain + [name])
            cover_misses.append(enable)

    # flops
    listing = collections.defaultdict(lambda: collections.Counter())
    names = collections.defaultdict(set)
    hold_misses = []
    free_misses = []
    for name in list(cells):
        cell = cells[name]
        if cell["type"] not in FLOP_TYPES:
            continue
        pins = cell["connections"]
        if int(cell["parameters"].get("CLK_POLARITY", "1"), 2) != 1:
            fail("%s is clocked on the falling edge" % name)
        root, chain = model.clock_path(pins["CLK"][0])
        width = len(pins["Q"])
        unit = unit_of(name, net_of.get(pins["Q"][0], ""))
        if ".u_macro." in name:
            unit += " (SRAM model)"
        if root in args.cut:
            del cells[name]
            model.add("$anyseq", {"WIDTH": width}, {"Y": pins["Q"]}, {"Y": "output"})
            listing["cut " + root][unit] += width
            continue
        if root != args.clock:
            fail("%s is clocked from %s" % (name, root))
        if cell["type"] not in ("$dff", "$dffe"):
            fail("%s (%s) on %s: the model takes no asynchronous flop there" % (name, cell["type"], root))
        data = pins["D"]
        if cell["type"] == "$dffe":
            enable = pins["EN"][0]
            if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                enable = model.unary("$not", [enable])
            data = model.mux(pins["Q"], data, enable)
            cell["type"] = "$dff"
            del pins["EN"]
            del cell["port_directions"]["EN"]
            del cell["parameters"]["EN_POLARITY"]
        enable = chain_enable(chain)
        if enable is not None:
            data = model.mux(pins["Q"], data, enable)
        pins["D"] = data
        pins["CLK"] = [next(b for b, p in model.port_bits.items() if p == args.clock)]
        side = "region" if args.gate in chain else "root"
        if side == "region":
            miss = model.differ(data, pins["Q"])
            hold_misses.append(miss)
            if enable is None:
                free_misses.append(miss)
        listing[side][unit] += width
        names[(side, unit)].add(net_of.get(pins["Q"][0], name))

    for name in gates:
        del cells[name]

    # hold_ok: no flop under the region gate would change while it is shut;
    # free_hold_ok: the same for the flops under no other gate; cover_ok: no
    # gate below the region gate is open while it is shut
    region_shut = model.unary("$not", [region_open])
    model.output("region_open", region_open)
    model.output("hold_ok", model.unary("$not", [model.binary("$and", region_shut, model.any_of(hold_misses))]))
    model.output("free_hold_ok", model.unary("$not", [model.binary("$and", region_shut, model.any_of(free_misses))]))
    model.output("cover_ok", model.unary("$not", [model.binary("$and", region_shut, model.any_of(cover_misses))]))
    design["modules"] = {args.top: module}
    json.dump(design, open(args.model, "w"))

    with open(args.report, "w") as report:
        for clock in sorted(listing):
            total = sum(listing[clock].values())
            report.write("%s: %d flop bits\n" % (clock, total))
            for unit, bits in sorted(listing[clock].items()):
                report.write("  %-28s %6d\n" % (unit, bits))
        report.write("gates under the region gate: %d\n" % len(cover_misses))
        for unit in sorted(set(listing["region"]) & set(listing["root"])):
            report.write("%s on the root: %s\n" % (unit, " ".join(sorted(names[("root", unit)]))))
    print("region_hold: %d flop bits under %s, %d gates below it" % (
        sum(listing["region"].values()), args.gate, len(cover_misses)))


if __name__ == "__main__":
    main()
