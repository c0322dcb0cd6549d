#!/usr/bin/env python3
"""Power of the full-load, CW and listening bench runs on the txdfe layout, the clock-gating share
and the power-state rules on the runs' traces."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gating_share  # noqa: E402
import state_rules  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)]

FULL_LOAD = "workload"
STATES = [
    # run, label, largest share of full load
    ("workload", "full load (MOD)", None),
    ("cw", "carrier held (CW)", 0.55),
    ("listen", "carrier off, listening", 0.15),
]
# Steady spans of the bench runs, used while a run prints no power_from_ns and
# power_to_ns figures: PR-ASK frames at Tari 6.25 us, CW after the fold, LISTEN.
DEFAULT_WINDOWS = {
    "workload": (150000.0, 190000.0),
    "cw": (140000.0, 160000.0),
    "listen": (20000.0, 80000.0),
}
GATING_TARGET = 0.85
MIN_ANNOTATED = 0.95

STAGE_INPUTS = {
    "place": ("build/txdfe/3_place.def", None),
    "route": ("build/txdfe/6_final.def", "build/txdfe/6_final.spef"),
}

# The clock-gate cells carry a statetable that the Liberty reader does not turn into a
# model, so they are written here as the latch and AND gate they are.
CLOCK_GATE_MODELS = """\
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable;
  always @(CLK or GATE) if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""

# Runs the bench and traces only inside [+power_from_ns, +power_to_ns], so that the
# trace holds the steady state alone and stays small.
HARNESS = """\
#include <cmath>
#include <cstdlib>
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_vcd_c.h"
#include "V@TOP@.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
  std::string match = context->commandArgsPlusMatch(name);
  size_t equals = match.find('=');
  return equals == std::string::npos ? std::string() : match.substr(equals + 1);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<V@TOP@>(context.get());
  std::string file = plusarg(context.get(), "power_trace");
  std::string from_ns = plusarg(context.get(), "power_from_ns");
  std::string to_ns = plusarg(context.get(), "power_to_ns");
  double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  double from = from_ns.empty() ? 0 : std::atof(from_ns.c_str()) * ticks_per_ns;
  double to = to_ns.empty() ? 0 : std::atof(to_ns.c_str()) * ticks_per_ns;
  bool wanted = !file.empty() && !from_ns.empty() && !to_ns.empty();
  bool tracing = false;
  VerilatedVcdC trace;
  if (wanted) top->trace(&trace, 99);
  while (!context->gotFinish()) {
    top->eval();
    double now = static_cast<double>(context->time());
    if (wanted && !tracing && now >= from) {
      trace.open(file.c_str());
      tracing = true;
    }
    if (tracing) trace.dump(context->time());
    if (tracing && now >= to) {
      trace.close();
      tracing = false;
      wanted = false;
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  if (tracing) trace.close();
  top->final();
  return 0;
}
"""


class PowerError(Exception):
    pass


def tool(variable, default):
    return shlex.split(os.environ.get(variable, default))


def run(command, log, env=None, timeout=3600):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise PowerError(f"timed out after {timeout} s: {shlex.join(command)} (see {log})")
        except OSError as error:
            raise PowerError(f"{command[0]}: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise PowerError(f"exit {result.returncode}: {shlex.join(command)} (see {log})\n"
                         + "\n".join(tail))


def power_env(**settings):
    env = dict(os.environ)
    env.update({name: str(value) for name, value in settings.items() if value is not None})
    return env


def write_netlist(def_path, work):
    netlist = work / "netlist.v"
    run(tool("POWER_OPENROAD", "openroad -exit -no_init") + ["scripts/power.tcl"],
        work / "netlist.log", env=power_env(POWER_DEF=def_path, POWER_NETLIST=netlist))
    return netlist


def write_cell_models(work):
    cells = work / "cells.v"
    run(tool("POWER_YOSYS", "yosys -q") + ["-p", f"read_liberty -ignore_miss_func {CELL_LIB}; "
                                                  f"write_verilog -noattr {cells}"],
        work / "cells.log")
    gates = work / "clock_gates.v"
    gates.write_text(CLOCK_GATE_MODELS)
    return [cells, gates]


def build_simulator(args, netlist, models, work):
    harness = work / "harness.cpp"
    harness.write_text(HARNESS.replace("@TOP@", args.bench_top))
    objects = work / "obj"
    command = tool("POWER_VERILATE", "verilator") + [
        "--cc", "--exe", "--build", "-j", str(args.jobs), "--timing",
        "--trace", "--trace-underscore",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", args.bench_top, "-Mdir", str(objects), "-o", "sim",
        *args.bench, str(netlist), *map(str, models), *map(str, SRAM_MODELS), str(harness)]
    run(command, work / "build.log")
    return objects / "sim"


def simulate(binary, test, args, work, window=None):
    name = f"{test}.trace" if window else f"{test}.scan"
    log = work / f"{name}.log"
    command = [str(binary), f"+test={test}", f"+period_ns={args.period_ns}",
               "+verilator+seed+1", "+verilator+rand+reset+2"]
    if window:
        command += [f"+power_trace={work / (test + '.vcd')}",
                    f"+power_from_ns={window[0]}", f"+power_to_ns={window[1]}"]
    run(command, log, timeout=args.sim_timeout)
    lines = Path(log).read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        raise PowerError(f"run {test} did not pass on the netlist (see {log})")
    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = fields[2]
    return figures


def find_window(test, figures, overrides):
    if test in overrides:
        window, source = overrides[test], "option"
    elif "power_from_ns" in figures or "power_to_ns" in figures:
        try:
            window = (float(figures["power_from_ns"]), float(figures["power_to_ns"]))
        except (KeyError, ValueError):
            raise PowerError(f"run {test} prints only one of power_from_ns and power_to_ns, "
                             "or one that is not a number")
        source = "bench"
    elif test in DEFAULT_WINDOWS:
        window, source = DEFAULT_WINDOWS[test], "fixed"
    else:
        raise PowerError(f"run {test} has no window")
    if not window[1] > window[0] >= 0:
        raise PowerError(f"run {test}: empty window {window[0]} to {window[1]} ns")
    return window, source


def drop_hash_reals(vcd):
    """Removes real variables whose identifier code starts with '#'.

    The power tool's trace reader takes such a code after a real value ('r0 #I:')
    for a time stamp and stops with the message 'stoll'. Only the bench's own
    real variables are real, and the design's power needs none of them. Returns
    how many variables were removed; the trace is rewritten only if any were.
    """
    codes = set()
    with open(vcd, "rb") as trace:
        for line in trace:
            fields = line.split()
            if fields[:2] == [b"$var", b"real"] and len(fields) >= 4 and fields[3].startswith(b"#"):
                codes.add(fields[3])
            if line.startswith(b"$enddefinitions"):
                break
    if not codes:
        return 0
    cleaned = vcd.with_suffix(".clean.vcd")
    with open(vcd, "rb") as trace, open(cleaned, "wb") as out:
        for line in trace:
            if line[:1] in (b"r", b"R") or line.startswith(b"$var"):
                fields = line.split()
                code = fields[-1] if line[:1] in (b"r", b"R") else (fields[3] if len(fields) >= 4 else b"")
                if code in codes and (line[:1] in (b"r", b"R") or fields[1] == b"real"):
                    continue
            out.write(line)
    cleaned.replace(vcd)
    return len(codes)


def estimate(test, window, args, def_path, spef_path, work):
    vcd = work / f"{test}.vcd"
    if not vcd.is_file() or vcd.stat().st_size == 0:
        raise PowerError(f"run {test} left no trace {vcd}")

    # A run that ends inside its window leaves a short trace
    with open(vcd, "rb") as trace:
        trace.seek(max(0, vcd.stat().st_size - 65536))
        stamps = re.findall(rb'^#(\d+)', trace.read(), re.M)
    if not stamps or int(stamps[-1]) < window[1] * 1000:
        raise PowerError(f"run {test}: the trace stops before {window[1]} ns")
    removed = drop_hash_reals(vcd)
    if removed:
        print(f"run {test}: {removed} real bench variables with a '#' identifier left out of the trace")
    report = work / f"{test}.json"
    log = work / f"{test}.power.log"
    env = power_env(POWER_DEF=def_path, POWER_SPEF=spef_path or "", POWER_SDC=args.sdc,
                    POWER_VCD=vcd, POWER_SCOPE=f"TOP/{args.bench_top}/{args.instance}",
                    POWER_JSON=report, POWER_INSTANCES=work / f"{test}.instances.json")
    run(tool("POWER_OPENROAD", "openroad -exit -no_init") + ["scripts/power.tcl"], log, env=env)
    text = Path(log).read_text()

    annotated = re.search(r'^vcd\s+(\d+)\s*$', text, re.M)
    missing = re.search(r'^unannotated\s+(\d+)\s*$', text, re.M)
    if missing is None:
        raise PowerError(f"run {test}: no activity annotation counts in {log}")
    # The trace's row is left out when it annotates nothing
    traced = int(annotated.group(1)) if annotated else 0
    pins = traced + int(missing.group(1))
    coverage = traced / pins if pins else 0.0
    if coverage < MIN_ANNOTATED:
        raise PowerError(f"run {test}: the trace annotates {100 * coverage:.1f}% of {pins} pins, "
                         f"below {100 * MIN_ANNOTATED:.0f}% (see {log})")
    period = re.search(r'STA-1452.*', text)
    if period:
        raise PowerError(f"run {test}: {period.group(0)}")

    try:
        groups = json.loads(report.read_text())
        total = float(groups["Total"]["total"])
        macro = float(groups["Macro"]["total"])
        clock = float(groups["Clock"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise PowerError(f"run {test}: unreadable power report {report}: {error}")
    if not total > 0:
        raise PowerError(f"run {test}: total power {total} W")
    units = {}
    try:
        text = (work / f"{test}.instances.json").read_text()
        try:
            instances = json.loads(text)
        except ValueError:
            # One power tool writes the brackets of names as \[, which JSON does not allow
            instances = json.loads(re.sub(r'\\(?!["\\/bfnrtu])', "", text))
        for instance in instances:
            name = instance["name"]
            if name.startswith(gating_share.SPARE_PREFIX):
                unit = "spare cells"
            else:
                unit = name.split(".")[0] if "." in name else "other"
            units[unit] = units.get(unit, 0.0) + 1e3 * float(instance["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise PowerError(f"run {test}: unreadable instance power report: {error}")
    if not args.keep_traces:
        vcd.unlink()
    return {"total_mw": 1e3 * total, "macro_mw": 1e3 * macro, "clock_mw": 1e3 * clock,
            "coverage": coverage, "units_mw": units}


def parse_windows(entries):
    windows = {}
    for entry in entries:
        match = re.fullmatch(r'(\w+)=([\d.]+):([\d.]+)', entry)
        if match is None:
            raise PowerError(f"--window {entry}: expected RUN=FROM:TO in ns")
        windows[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return windows


def rule_lines(windows, sources, rules, rules_missed):
    lines = ["", "Power-state rules on the traces "
             + ", ".join(f"{test} {windows[test][0]:.0f} to {windows[test][1]:.0f} ns {sources[test]}"
                         for test, _, _ in STATES) + ":", ""]
    lines += state_rules.table(rules)
    lines.append(f"Rules missed: {rules_missed}" if rules_missed else "Rules: pass")
    return lines


def summary_lines(args, def_path, spef_path, windows, sources, results, gating, rules, misses):
    rules_missed = sum(not row["pass"] for rows in rules.values() for row in rows)
    if args.rules_only:
        lines = [f"txdfe power-state rules, stage {args.stage}: netlist {args.netlist or 'of ' + def_path}, "
                 "no power figures"]
        lines += rule_lines(windows, sources, rules, rules_missed)
        lines += ["", "RESULT " + ("FAIL: " + "; ".join(misses) if misses else "PASS")]
        return lines
    parasitics = f"extracted ({spef_path})" if spef_path else "estimated from the placement"
    lines = [
        f"txdfe power, stage {args.stage}: {def_path}, parasitics {parasitics}, typical corner",
        "",
        f"{'State':<26}{'Run':<10}{'Window (ns)':>28}{'Total mW':>10}{'Macro mW':>10}"
        f"{'Ratio':>8}{'Target':>9}  Result",
    ]
    full = results[FULL_LOAD]["total_mw"]
    for test, label, limit in STATES:
        figures = results[test]
        window = f"{windows[test][0]:.0f} to {windows[test][1]:.0f} {sources[test]}"
        ratio = figures["total_mw"] / full
        target = "-" if limit is None else f"<= {100 * limit:.0f}%"
        verdict = "-" if limit is None else ("pass" if ratio <= limit else "FAIL")
        lines.append(f"{label:<26}{test:<10}{window:>28}{figures['total_mw']:>10.3f}"
                     f"{figures['macro_mw']:>10.3f}{100 * ratio:>7.1f}%{target:>9}  {verdict}")
    lines += ["", f"{'Unit (mW)':<26}" + "".join(f"{test:>10}" for test, _, _ in STATES)]
    units = sorted(results[FULL_LOAD]["units_mw"], key=lambda u: -results[FULL_LOAD]["units_mw"][u])
    for unit in units:
        lines.append(f"{unit:<26}" + "".join(
            f"{results[test]['units_mw'].get(unit, 0.0):>10.3f}" for test, _, _ in STATES))
    lines += [
        "",
        f"Clock-gating share: {gating['gated']} of {gating['flops']} flip-flops behind "
        f"{gating['gates']} clock gates, {100 * gating['share']:.1f}% "
        f"(target at least {100 * GATING_TARGET:.0f}%): "
        f"{'pass' if gating['share'] >= GATING_TARGET else 'FAIL'}",
    ]
    lines.append(f"Of these, spare flip-flops: {gating['spare_flops']}, behind {gating['spare_gates']} spare "
                 f"clock gates {gating['spare_gated']}; share without the spares "
                 f"{100 * gating['share_without_spares']:.1f}%")
    ungated = ", ".join(f"{unit} {count}" for unit, count in gating["ungated_by_unit"].most_common())
    lines.append(f"Flip-flops without a gate: {ungated or 'none'}")
    lines += rule_lines(windows, sources, rules, rules_missed)
    lines += ["", "RESULT " + ("FAIL: " + "; ".join(misses) if misses else "PASS")]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=sorted(STAGE_INPUTS), required=True)
    parser.add_argument("--def", dest="def_path", help="layout (default by stage)")
    parser.add_argument("--spef", help="parasitics of the routed layout (default by stage)")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--bench", nargs="+", default=["tb/txdfe_tb.sv"])
    parser.add_argument("--bench-top", default="txdfe_tb")
    parser.add_argument("--instance", default="dut", help="the design's instance in the bench")
    parser.add_argument("--period-ns", default="7.518")
    parser.add_argument("--window", action="append", default=[], metavar="RUN=FROM:TO",
                        help="trace window in ns, in place of the run's FIGURE lines")
    parser.add_argument("--out", default="build/txdfe/power")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--sim-timeout", type=int, default=1800)
    parser.add_argument("--keep-traces", action="store_true")
    parser.add_argument("--opened-spare-gates", nargs="*", default=[], metavar="GROUP",
                        help="spare groups whose clock gate a change opened; the others stay idle")
    parser.add_argument("--rules-only", action="store_true",
                        help="simulate and check the power-state rules, without the power tool "
                             "and the gating share")
    parser.add_argument("--netlist", help="simulate this netlist in place of the layout's own "
                                          "(with --rules-only)")
    args = parser.parse_args()
    if args.netlist and not args.rules_only:
        parser.error("--netlist needs --rules-only, as the power tool reads the layout")

    def_path = args.def_path or STAGE_INPUTS[args.stage][0]
    spef_path = args.spef if args.spef is not None else STAGE_INPUTS[args.stage][1]
    out = Path(args.out)
    work = out / args.stage
    work.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)

    try:
        # The parasitics matter only to the power tool
        if args.rules_only:
            spef_path = None
        for path in [def_path, spef_path, args.sdc, *args.bench, CELL_LIB, *SRAM_MODELS, args.netlist]:
            if path and not Path(path).is_file():
                raise PowerError(f"missing input {path}")
        overrides = parse_windows(args.window)

        # Clock-gating share
        gating = None if args.rules_only else gating_share.gating_share(def_path, [CELL_LIB])

        # Simulator on the layout's netlist
        netlist = Path(args.netlist) if args.netlist else write_netlist(def_path, work)
        models = write_cell_models(work)
        binary = build_simulator(args, netlist, models, work)

        # Windows from a first pass, then the traced run, its rules and its power
        windows = {}
        sources = {}
        rules = {}
        rule_misses = []
        results = {}
        for test, _, _ in STATES:
            figures = {} if test in overrides else simulate(binary, test, args, work)
            windows[test], sources[test] = find_window(test, figures, overrides)
            simulate(binary, test, args, work, windows[test])
            rules[test], missed = state_rules.check(
                test, work / f"{test}.vcd", netlist, f"TOP/{args.bench_top}/{args.instance}",
                windows[test], float(args.period_ns), args.opened_spare_gates)
            rule_misses += missed
            if args.rules_only:
                if not args.keep_traces:
                    (work / f"{test}.vcd").unlink()
                continue
            results[test] = estimate(test, windows[test], args, def_path, spef_path, work)
    except (PowerError, gating_share.GatingError, state_rules.RuleError, OSError) as error:
        print(f"power: {error}", file=sys.stderr)
        summary.write_text(f"txdfe power, stage {args.stage}\n\nRESULT ERROR: {error}\n")
        return 2

    misses = []
    if not args.rules_only:
        full = results[FULL_LOAD]["total_mw"]
        for test, label, limit in STATES:
            if limit is not None and results[test]["total_mw"] / full > limit:
                misses.append(f"{label} at {100 * results[test]['total_mw'] / full:.1f}% of full load")
        if gating["share"] < GATING_TARGET:
            misses.append(f"clock-gating share {100 * gating['share']:.1f}%")
    misses += rule_misses

    lines = summary_lines(args, def_path, spef_path, windows, sources, results, gating, rules, misses)
    summary.write_text("\n".join(lines) + "\n")
    gating_figures = gating and {k: v for k, v in gating.items() if k != "ungated_by_unit"}
    (out / f"summary-{args.stage}.json").write_text(json.dumps(
        {"stage": args.stage, "def": def_path, "spef": spef_path, "netlist": args.netlist,
         "windows_ns": windows, "window_sources": sources, "runs": results, "gating": gating_figures,
         "state_rules": rules, "misses": misses}, indent=2) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
