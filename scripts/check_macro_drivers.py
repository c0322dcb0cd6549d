#!/usr/bin/env python3
"""Fails if a register with an asynchronous clear drives an SRAM input pin.

Usage: check_macro_drivers.py NETLIST [--direct]

Each SRAM input is followed back through combinational cells to the registers,
ports and macro outputs of its fan-in cone; with --direct only through buffers
and inverters. A register counts as cleared when its RESET_B (or SET_B) pin is
on anything but a tie-high cell or a constant 1.
"""

import argparse
import re
import sys

MACRO_PREFIX = "RM_IHPSG13_"
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")
ASYNC_PINS = ("RESET_B", "SET_B")
TIE_HIGH = "sg13g2_tiehi"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv)_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,;:]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse(path):
    """Instances as {name: (cell, {pin: [net bits]})} of the netlist's first module."""
    words = tokens(open(path).read())
    instances = {}
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("module", "input", "output", "wire", "inout", "assign"):
            while words[at] != ";":
                at += 1
            at += 1
            continue
        if word == "endmodule":
            break
        cell, name = word, words[at + 1]
        at += 2
        if words[at] != "(":
            raise SystemExit(f"{path}: cannot read instance {name} of {cell}")
        at += 1
        pins = {}
        while words[at] != ")":
            if words[at] == ",":
                at += 1
                continue
            pin = words[at + 1]
            at += 3
            bits = []
            depth = 0
            current = []
            while depth > 0 or words[at] != ")":
                if words[at] == "{":
                    depth += 1
                elif words[at] == "}":
                    depth -= 1
                elif words[at] == "," and depth > 0:
                    bits.append("".join(current))
                    current = []
                else:
                    current.append(words[at])
                at += 1
            if current:
                bits.append("".join(current))
            pins[pin] = [bit.strip("\\") for bit in bits]
            at += 1
        at += 2
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith(MACRO_PREFIX) and pin.startswith("A_DOUT"))


def main():
    parser = argparse.ArgumentParser(description="SRAM inputs driven by asynchronously cleared registers")
    parser.add_argument("netlist")
    parser.add_argument("--direct", action="store_true", help="follow buffers and inverters only")
    args = parser.parse_args()

    instances = parse(args.netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, bits in pins.items():
            if is_output(cell, pin):
                for bit in bits:
                    drivers[bit] = name

    def constant_high(bit):
        if re.fullmatch(r"1'b1", bit):
            return True
        source = drivers.get(bit)
        return source is not None and instances[source][0] == TIE_HIGH

    def cleared(name):
        cell, pins = instances[name]
        return any(pin in pins and not constant_high(pins[pin][0]) for pin in ASYNC_PINS)

    findings = []
    macros = [name for name, (cell, _) in instances.items() if cell.startswith(MACRO_PREFIX)]
    for macro in macros:
        cell, pins = instances[macro]
        for pin, bits in pins.items():
            if is_output(cell, pin):
                continue
            for index, bit in enumerate(bits):
                seen = set()
                work = [(bit, [])]
                while work:
                    net, path = work.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    source = drivers.get(net)
                    if source is None:
                        continue
                    source_cell, source_pins = instances[source]
                    if REGISTER.match(source_cell):
                        if cleared(source):
                            findings.append((macro, pin, index, source, path))
                        continue
                    if source_cell.startswith(MACRO_PREFIX) or source_cell.startswith("sg13g2_tie"):
                        continue
                    if args.direct and not PASS_THROUGH.match(source_cell):
                        continue
                    for input_pin, input_bits in source_pins.items():
                        if not is_output(source_cell, input_pin):
                            work.extend((input_bit, path + [source]) for input_bit in input_bits)

    print(f"{len(macros)} macros, {len(instances)} instances read from {args.netlist}")
    for macro, pin, index, register, path in findings[:20]:
        through = " through " + ", ".join(path) if path else ""
        print(f"FAIL: {macro}/{pin}[{index}] is driven by cleared register {register}{through}")
    if findings:
        print(f"FAIL: {len(findings)} macro input bits behind registers with an asynchronous clear")
        return 1
    print("PASS: no macro input behind a register with an asynchronous clear")
    return 0


if __name__ == "__main__":
    sys.exit(main())
