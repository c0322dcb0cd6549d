#!/usr/bin/env python3
"""Power-state rules of the specification, judged on the netlist trace of one power run."""
import argparse
import re
import sys
from pathlib import Path

# Expectations of one pin inside the window
IDLE = "idle"
ACTIVE = "active"
EVERY = "every"
HALF = "half"
FREE = "free"

EXPECTATIONS = {
    IDLE: "never high and no change",
    ACTIVE: "at least one rising edge",
    EVERY: "a rising edge every cycle",
    HALF: "at most one rising edge in two cycles",
    FREE: "not judged (a spare gate that a change opened, which passes its source gate's edges)",
}

# A run may miss a cycle at each end of its window
EDGE_SLACK = 2

RUNS = ("workload", "cw", "listen")

# Rules per run: workload is MOD, cw is CW with the chain held and the fold
# taken, listen is LISTEN. Table accesses are refused outside OFF, so every
# macro access in these windows is the unit's own.
RULES = [
    # label, instance pattern, pin, expectation in workload, cw, listen
    ("LUT macro", r"u_predist\.g_tap\[\d+\]\.u_lut\.u_macro", "A_MEN", (ACTIVE, IDLE, IDLE)),
    ("edge table macro", r"u_encoder\.u_edge_ram\.u_macro", "A_MEN", (ACTIVE, IDLE, IDLE)),
    ("capture macro", r"u_capture\.u_cap_ram\.u_macro", "A_MEN", (IDLE, IDLE, IDLE)),
    ("energy phase count", r"u_energy\.u_run_gate\.u_cell", "GCLK", (IDLE, IDLE, EVERY)),
    ("energy stage", r"u_energy\.(?!u_run_gate\.)\S*gate\.u_cell", "GCLK", (IDLE, IDLE, HALF)),
    ("baseband chain", r"u_(encoder|mask_fir|halfband|cic)\.u_gate\.u_cell", "GCLK", (ACTIVE, IDLE, IDLE)),
    ("edge table port", r"u_encoder\.u_ram_gate\.u_cell", "GCLK", (ACTIVE, IDLE, IDLE)),
    ("NCO phase and stages", r"u_nco\.(u_gate_phase|g_gate\[\d+\]\.u_gate)\.u_cell", "GCLK",
     (EVERY, EVERY, IDLE)),
    ("NCO increment, vector, token", r"u_nco\.u_gate_(increment|vec|token)\.u_cell", "GCLK",
     (None, None, IDLE)),
    ("mixer", r"u_mixer\.u_gate\.u_cell", "GCLK", (EVERY, IDLE, IDLE)),
    ("predistorter control", r"u_predist\.u_gate_main\.u_cell", "GCLK", (ACTIVE, ACTIVE, IDLE)),
    ("predistorter taps", r"u_predist\.u_gate_taps\.u_cell", "GCLK", (ACTIVE, IDLE, IDLE)),
    ("LUT port", r"u_predist\.g_tap\[\d+\]\.u_gate_lut\.u_cell", "GCLK", (ACTIVE, IDLE, IDLE)),
    ("fold ring", r"u_predist\.g_ring\[\d+\]\.u_gate_ring\.u_cell", "GCLK", (IDLE, ACTIVE, IDLE)),
    ("fold datapath", r"u_predist\.u_fold\.u_gate\.u_cell", "GCLK", (IDLE, IDLE, IDLE)),
    ("ADC port", r"u_adc_port\.u_gate\.u_cell", "GCLK", (EVERY, EVERY, EVERY)),
    ("capture", r"u_capture\.u_(gate|line_gate)\.u_cell", "GCLK", (IDLE, IDLE, IDLE)),
    ("listen strobe", r"u_sched\.u_stb_gate\.u_cell", "GCLK", (IDLE, IDLE, EVERY)),
    ("state timer", r"u_sched\.u_timer_gate\.u_cell", "GCLK", (None, IDLE, None)),
    ("spare clock gates", r"spare_g\d+_clock_gate", "GCLK", (IDLE, IDLE, IDLE)),
]


class RuleError(Exception):
    pass


SPARE_GATES = "spare clock gates"


def netlist_pins(netlist, run, opened=()):
    """Instances and pins of the rules that apply to run, found in the netlist.
    The spare clock gates of the groups in opened leave the spare rule for
    one of their own."""
    column = RUNS.index(run)
    wanted = []
    for label, pattern, pin, expectations in RULES:
        if expectations[column] is None:
            continue
        if label == SPARE_GATES and opened:
            names = "|".join(re.escape(f"{group}_clock_gate") for group in opened)
            wanted.append(("opened spare clock gates", re.compile(names), pin, FREE))
            pattern = f"(?!({names})$){pattern}"
        wanted.append((label, re.compile(pattern), pin, expectations[column]))
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise RuleError(f"netlist {netlist}: {error}")
    instances = {}
    for match in re.finditer(r'^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        name = match.group(1).lstrip("\\")
        if any(pattern.fullmatch(name) for _, pattern, _, _ in wanted):
            instances[name] = dict(re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', match.group(2)))

    pins = []
    for label, pattern, pin, expectation in wanted:
        found = sorted(name for name in instances if pattern.fullmatch(name))
        if not found:
            raise RuleError(f"{label}: no instance {pattern.pattern} in {netlist}")
        for name in found:
            if not instances[name].get(pin):
                raise RuleError(f"{label}: {name} has no {pin} connection in {netlist}")
            pins.append({"label": label, "instance": name, "pin": pin, "expect": expectation})
    return pins


def trace_codes(vcd, scope, pins):
    """Identifier codes of the pins in the trace's header, under scope (TOP/bench/dut)."""
    prefix = scope.split("/")
    wanted = {(pin["instance"], pin["pin"]) for pin in pins}
    codes = {}
    stack = []
    timescale = None
    try:
        with open(vcd, "rb") as trace:
            lines = iter(trace)
            for line in lines:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == b"$scope":
                    if len(fields) < 3:
                        raise RuleError(f"trace {vcd}: unparsed line {line.decode().strip()}")
                    stack.append(fields[2].decode())
                elif fields[0] == b"$upscope":
                    if not stack:
                        raise RuleError(f"trace {vcd}: $upscope outside every scope")
                    stack.pop()
                elif fields[0] == b"$var" and len(stack) == len(prefix) + 1 and stack[:-1] == prefix:
                    if len(fields) < 5:
                        raise RuleError(f"trace {vcd}: unparsed line {line.decode().strip()}")
                    key = (stack[-1], fields[4].decode())
                    if key in wanted and fields[2] == b"1":
                        codes[key] = fields[3].decode()
                elif fields[0] == b"$timescale":
                    unit = fields[1:-1] if fields[-1] == b"$end" else fields[1:]
                    if not unit:
                        unit = next(lines).split()
                    timescale = b"".join(unit).decode()
                elif fields[0] == b"$enddefinitions":
                    break
    except OSError as error:
        raise RuleError(f"trace {vcd}: {error}")
    scale = {"1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1, "1ns": 1.0, "1fs": 1e-6}.get(timescale)
    if scale is None:
        raise RuleError(f"trace {vcd}: timescale {timescale} not understood")
    missing = [f"{instance}/{pin}" for instance, pin in sorted(wanted) if (instance, pin) not in codes]
    if missing:
        raise RuleError(f"trace {vcd}: no 1-bit variable for {', '.join(missing[:5])}"
                        + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
    return codes, scale


def measure(vcd, codes, scale, window, slack_ns):
    """Changes, rising edges and time high (ns) of each code from the first dump to the window's end."""
    values = {code.encode(): None for code in set(codes.values())}
    changes = dict.fromkeys(values, 0)
    rises = dict.fromkeys(values, 0)
    high = dict.fromkeys(values, 0.0)
    since = dict.fromkeys(values, 0.0)
    end = window[1]
    start = None
    now = None
    in_body = False
    try:
        trace = open(vcd, "rb")
    except OSError as error:
        raise RuleError(f"trace {vcd}: {error}")
    with trace:
        for line in trace:
            if not in_body:
                in_body = line.startswith(b"$enddefinitions")
                continue
            first = line[:1]
            if first == b"#":
                try:
                    now = int(line[1:]) * scale
                except ValueError:
                    raise RuleError(f"trace {vcd}: unparsed time stamp {line.decode().strip()}")
                if start is None:
                    start = now
                if now > end:
                    break
                continue
            if first not in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                continue
            code = line[1:].rstrip()
            if code not in values:
                continue
            if now is None:
                raise RuleError(f"trace {vcd}: value before the first time stamp")
            old = values[code]
            if first in (b"x", b"z", b"X", b"Z"):
                raise RuleError(f"trace {vcd}: code {code.decode()} is {first.decode()} at {now:.0f} ns")
            new = first == b"1"
            if old is None:
                values[code] = new
                since[code] = now
                continue
            if new == old:
                continue
            changes[code] += 1
            if new:
                rises[code] += 1
            else:
                high[code] += now - since[code]
            since[code] = now
            values[code] = new
    if start is None or now is None:
        raise RuleError(f"trace {vcd}: no time stamps")
    if start > window[0] + slack_ns or now < end:
        raise RuleError(f"trace {vcd}: covers {start:.0f} to {now:.0f} ns, not the window "
                        f"{window[0]:.0f} to {end:.0f} ns")
    unset = [code.decode() for code, value in values.items() if value is None]
    if unset:
        raise RuleError(f"trace {vcd}: no value at the window's start for code {', '.join(unset[:5])}")
    for code, value in values.items():
        if value:
            high[code] += end - since[code]
    span = end - start
    return span, {code.decode(): {"changes": changes[code], "rises": rises[code], "high_ns": high[code]}
                  for code in values}


def judge(expectation, figures, cycles):
    if expectation == IDLE:
        return figures["changes"] == 0 and figures["high_ns"] == 0.0
    if expectation == ACTIVE:
        return figures["rises"] > 0
    if expectation == EVERY:
        return abs(figures["rises"] - cycles) <= EDGE_SLACK
    if expectation == HALF:
        return figures["rises"] <= cycles / 2 + EDGE_SLACK
    if expectation == FREE:
        return True
    raise RuleError(f"unknown expectation {expectation}")


def check(run, vcd, netlist, scope, window, period_ns, opened=()):
    """Judges every rule of run; returns the rows of the report and the misses."""
    if not window[1] > window[0]:
        raise RuleError(f"run {run}: empty window {window[0]} to {window[1]} ns")
    pins = netlist_pins(netlist, run, opened)
    codes, scale = trace_codes(vcd, scope, pins)
    span, figures = measure(vcd, codes, scale, window, EDGE_SLACK * period_ns)
    cycles = span / period_ns

    rows = []
    misses = []
    for pin in pins:
        measured = figures[codes[(pin["instance"], pin["pin"])]]
        passed = judge(pin["expect"], measured, cycles)
        rows.append({**pin, **measured, "cycles": cycles, "pass": passed})
        if not passed:
            misses.append(f"{run}: {pin['instance']}/{pin['pin']} should be {pin['expect']} "
                          f"({EXPECTATIONS[pin['expect']]}), {measured['changes']} toggles, "
                          f"{measured['rises']} rising, high {measured['high_ns']:.1f} ns "
                          f"of {span:.1f} ns")
    return rows, misses


def table(results):
    """Report lines: one row per pin, toggles and time high in each run."""
    runs = [run for run in RUNS if run in results]
    order = [label for label, *_ in RULES]
    order.insert(order.index(SPARE_GATES), "opened spare clock gates")
    keys = sorted({(row["label"], row["instance"], row["pin"]) for run in runs for row in results[run]},
                  key=lambda key: (order.index(key[0]), key[1]))
    lines = [(f"{'Pin':<48}" + "".join(f"{run + ' rule':>14}{'toggles':>9}{'high ns':>11}  "
                                       for run in runs)).rstrip()]
    for key in keys:
        line = f"{key[1] + '/' + key[2]:<48}"
        for run in runs:
            row = next((r for r in results[run] if (r["label"], r["instance"], r["pin"]) == key), None)
            if row is None:
                line += f"{'-':>14}{'':>9}{'':>11}  "
            else:
                mark = "  " if row["pass"] else " *"
                line += f"{row['expect']:>14}{row['changes']:>9}{row['high_ns']:>11.1f}{mark}"
        lines.append(line.rstrip())
    lines.append("Rules: " + "; ".join(f"{name} = {text}" for name, text in EXPECTATIONS.items())
                 + "; * marks a miss")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", choices=RUNS)
    parser.add_argument("vcd")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", default="TOP/txdfe_tb/dut")
    parser.add_argument("--window", required=True, metavar="FROM:TO", help="ns")
    parser.add_argument("--period-ns", type=float, default=7.518)
    parser.add_argument("--opened", nargs="*", default=[], metavar="GROUP",
                        help="spare groups whose clock gate a change opened (spare_g23)")
    args = parser.parse_args()
    try:
        window = tuple(float(value) for value in args.window.split(":"))
        if len(window) != 2:
            raise ValueError
    except ValueError:
        print(f"state_rules: --window {args.window}: expected FROM:TO in ns", file=sys.stderr)
        return 2
    try:
        rows, misses = check(args.run, args.vcd, args.netlist, args.scope, window, args.period_ns, args.opened)
    except RuleError as error:
        print(f"state_rules: {error}", file=sys.stderr)
        return 2
    print("\n".join(table({args.run: rows})))
    print("RESULT " + ("FAIL: " + "; ".join(misses) if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
