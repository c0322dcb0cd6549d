#!/usr/bin/env python3
"""Power of the full-load, CW and listening bench runs on the txdfe layout, the clock-gating share
and the power-state rules on the runs' traces; with --timed, also on the activity of timed runs,
which includes glitches."""
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gating_share  # noqa: E402
import saif_pins  # noqa: E402
import state_rules  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [KIT / "sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)]
# Timed runs take the kit's cell models with their specify blocks, and the SRAM models
# without FUNCTIONAL, whose clock-to-output path the SDF annotates.
TIMED_MODELS = [KIT / "sg13g2_stdcell/verilog" / name for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]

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

# Clocks of the bench: dsp_clk rises at half a period and every period after it;
# apb_clk starts 3.333 ns late and rises 10 ns later, then every 20 ns.
APB_FIRST_RISE_PS = 13333
APB_PERIOD_PS = 20000
# Timed windows start and end at a falling dsp_clk edge at least this long after the
# last rising edge of either clock, so that no flop output moves across an edge
# by its clock-to-output delay.
EDGE_CLEARANCE_PS = 3000

# First stages of the two-flop synchronizers (sync_2ff) and of the APB reset
# synchronizer, whose data or reset changes at any time against their clock
SYNC_FIRST_STAGE = re.compile(r'(^|\.)meta\$')

STAGE_INPUTS = {
    "place": ("build/txdfe/3_place.def", None),
    "cts": ("build/txdfe/4_cts.def", None),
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
  double from = from_ns.empty() ? 0 : std::llround(std::atof(from_ns.c_str()) * ticks_per_ns);
  double to = to_ns.empty() ? 0 : std::llround(std::atof(to_ns.c_str()) * ticks_per_ns);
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


# Counts the 0-1 changes of the chosen 1-bit variables up to the trace's first $dumpoff.
# A Python loop takes minutes on the timed traces, which reach several GB.
TOGGLE_COUNTER = r"""
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <unordered_map>
#include <vector>

struct Count { long changes = 0; long unknown = 0; char value = 0; bool found = false; };

static bool key_of(const char* text, size_t length, uint64_t& key) {
  if (length == 0 || length > 8) return false;
  key = 0;
  std::memcpy(&key, text, length);
  return true;
}

int main(int argc, char** argv) {
  if (argc != 3) { std::fprintf(stderr, "usage: counter TRACE PINS\n"); return 2; }
  // Wanted variables: scope path, instance and pin, one a line, tab-separated
  FILE* list = std::fopen(argv[2], "r");
  if (!list) { std::perror(argv[2]); return 2; }
  std::unordered_map<std::string, size_t> wanted;
  std::vector<std::string> names;
  char row[4096];
  while (std::fgets(row, sizeof row, list)) {
    std::string text(row);
    while (!text.empty() && (text.back() == '\n' || text.back() == '\r')) text.pop_back();
    size_t first = text.find('\t');
    size_t second = first == std::string::npos ? first : text.find('\t', first + 1);
    if (second == std::string::npos) continue;
    std::string scope = text.substr(0, first);
    std::string instance = text.substr(first + 1, second - first - 1);
    std::string pin = text.substr(second + 1);
    wanted[scope + "/" + instance + "\t" + pin] = names.size();
    names.push_back(instance + "\t" + pin);
  }
  std::fclose(list);

  FILE* trace = std::fopen(argv[1], "rb");
  if (!trace) { std::perror(argv[1]); return 2; }
  std::vector<Count> counts(names.size());
  std::unordered_map<uint64_t, std::vector<size_t>> by_code;
  std::vector<std::string> stack;
  std::string timescale;
  bool body = false, in_timescale = false, stopped = false;
  long first = -1, last = -1;
  std::vector<char> buffer(1 << 24);
  std::string carry;
  size_t got;
  while (!stopped && (got = std::fread(buffer.data(), 1, buffer.size(), trace)) > 0) {
    size_t start = 0;
    while (start < got && !stopped) {
      const char* begin = buffer.data() + start;
      const char* end = static_cast<const char*>(std::memchr(begin, '\n', got - start));
      if (!end) { carry.append(begin, got - start); break; }
      const char* line = begin;
      size_t length = end - begin;
      std::string joined;
      if (!carry.empty()) { carry.append(begin, length); joined.swap(carry); line = joined.data(); length = joined.size(); }
      start = end - buffer.data() + 1;
      while (length && (line[length - 1] == '\r' || line[length - 1] == ' ')) --length;
      if (!length) continue;

      if (!body) {
        std::vector<std::string> words;
        size_t i = 0;
        while (i < length) {
          while (i < length && (line[i] == ' ' || line[i] == '\t')) ++i;
          size_t j = i;
          while (j < length && line[j] != ' ' && line[j] != '\t') ++j;
          if (j > i) words.emplace_back(line + i, j - i);
          i = j;
        }
        if (words.empty()) continue;
        if (in_timescale || words[0] == "$timescale") {
          for (auto& word : words)
            if (word != "$timescale" && word != "$end") timescale += word;
          in_timescale = words.back() != "$end";
        } else if (words[0] == "$scope" && words.size() >= 3) {
          stack.push_back(words[2]);
        } else if (words[0] == "$upscope") {
          if (!stack.empty()) stack.pop_back();
        } else if (words[0] == "$var" && words.size() >= 5 && words[2] == "1") {
          std::string path;
          for (size_t k = 0; k < stack.size(); ++k) path += (k ? "/" : "") + stack[k];
          auto found = wanted.find(path + "\t" + words[4]);
          uint64_t key;
          if (found != wanted.end() && key_of(words[3].data(), words[3].size(), key)) {
            by_code[key].push_back(found->second);
            counts[found->second].found = true;
          }
        } else if (words[0] == "$enddefinitions") {
          body = true;
        }
        continue;
      }

      char head = line[0];
      if (head == '#') {
        long now = std::atol(line + 1);
        if (first < 0) first = now;
        last = now;
      } else if (head == '$') {
        if (length >= 8 && std::strncmp(line, "$dumpoff", 8) == 0) stopped = true;
      } else if (head == '0' || head == '1' || head == 'x' || head == 'X' || head == 'z' || head == 'Z') {
        uint64_t key;
        if (!key_of(line + 1, length - 1, key)) continue;
        auto found = by_code.find(key);
        if (found == by_code.end()) continue;
        char value = head == '0' ? '0' : head == '1' ? '1' : 'x';
        for (size_t index : found->second) {
          Count& count = counts[index];
          if (value == 'x') ++count.unknown;
          else if (count.value && count.value != 'x' && value != count.value) ++count.changes;
          count.value = value;
        }
      }
    }
  }
  std::fclose(trace);
  std::printf("timescale\t%s\n", timescale.c_str());
  std::printf("span\t%ld\t%ld\t%s\n", first, last, stopped ? "dumpoff" : "end");
  for (size_t i = 0; i < names.size(); ++i) {
    if (!counts[i].found) std::printf("%s\tmissing\n", names[i].c_str());
    else std::printf("%s\t%ld\t%ld\n", names[i].c_str(), counts[i].changes, counts[i].unknown);
  }
  return 0;
}
"""

TRACE_TICKS_PER_NS = {"1ps": 1000, "10ps": 100, "100ps": 10, "1ns": 1, "1fs": 1000000}


def sequential_outputs(lib):
    """Output pins of the flip-flops and latches of a Liberty file; clock gates are left out."""
    text = Path(lib).read_text()
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
        if "clock_gating_integrated_cell" in body or not re.search(r'\b(ff|latch)\s*\(', body):
            continue
        # A scan flop's test_cell group names its pins a second time
        outputs = list(dict.fromkeys(pin.group(1) for pin in re.finditer(
            r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output', body)))
        if not outputs:
            raise PowerError(f"{lib}: sequential cell {name} has no output pin")
        cells[name] = outputs
    if not cells:
        raise PowerError(f"{lib}: no flip-flops or latches found")
    return cells


def netlist_outputs(netlist, cells):
    """(instance, pin) of every connected output of the netlist's sequential cells."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        raise PowerError(f"netlist {netlist}: {error}")
    pins = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        if match.group(1) not in cells:
            continue
        name = match.group(2).lstrip("\\")
        connections = dict(re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', match.group(3)))
        pins += [(name, pin) for pin in cells[match.group(1)] if connections.get(pin)]
    if not pins:
        raise PowerError(f"netlist {netlist}: no sequential cell with a connected output")
    return pins


def build_counter(work, compiler):
    """The toggle counter, built from its source with the C++ compiler."""
    source = Path(work) / "toggle_counter.cpp"
    binary = Path(work) / "toggle_counter"
    source.write_text(TOGGLE_COUNTER)
    command = [*compiler, "-o", str(binary), str(source)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise PowerError(f"exit {result.returncode}: {shlex.join(command)}\n{result.stderr[-2000:]}")
    return binary


def count_toggles(counter, vcd, scope, pins, window, work):
    """Changes of each pin in the trace, which must cover the window (ns) and end at its end."""
    listing = Path(work) / (Path(vcd).name + ".pins")
    listing.write_text("".join(f"{scope}\t{instance}\t{pin}\n" for instance, pin in pins))
    result = subprocess.run([str(counter), str(vcd), str(listing)], capture_output=True, text=True)
    if result.returncode != 0:
        raise PowerError(f"counting {vcd}: exit {result.returncode}: {result.stderr.strip()}")
    lines = result.stdout.splitlines()
    if len(lines) != len(pins) + 2 or not lines[0].startswith("timescale\t") or not lines[1].startswith("span\t"):
        raise PowerError(f"counting {vcd}: unparsed output")
    scale = TRACE_TICKS_PER_NS.get(lines[0].split("\t")[1])
    if scale is None:
        raise PowerError(f"trace {vcd}: timescale {lines[0].split(chr(9))[1]} not understood")
    _, first, last, _ = lines[1].split("\t")
    first, last = int(first), int(last)
    start, end = round(window[0] * scale), round(window[1] * scale)
    if first != start or last != end:
        raise PowerError(f"trace {vcd}: spans {first / scale:.3f} to {last / scale:.3f} ns, "
                         f"not the window {window[0]:.3f} to {window[1]:.3f} ns")
    counts = {}
    missing = []
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) == 3 and fields[2] == "missing":
            missing.append(f"{fields[0]}/{fields[1]}")
        elif len(fields) == 4:
            counts[(fields[0], fields[1])] = int(fields[2])
        else:
            raise PowerError(f"counting {vcd}: unparsed line {line}")
    if missing:
        raise PowerError(f"trace {vcd}: no variable for {len(missing)} outputs under {scope}, "
                         f"such as {', '.join(missing[:3])}")
    return counts


def compare_toggles(zero, timed):
    """Outputs whose toggle counts differ: (instance/pin, zero-delay, timed)."""
    return [(f"{instance}/{pin}", zero[(instance, pin)], timed[(instance, pin)])
            for instance, pin in sorted(zero) if zero[(instance, pin)] != timed[(instance, pin)]]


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


def bench_figures(test, log):
    """FIGURE lines of a run that ended in BENCH PASS."""
    lines = Path(log).read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        failed = [line.strip() for line in lines if line.startswith("CHECK FAIL")]
        raise PowerError(f"run {test} did not pass on the netlist (see {log})"
                         + "".join(f"\n  {line}" for line in failed[:10]))
    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = fields[2]
    return figures


def simulate(binary, test, args, folder, window=None):
    name = f"{test}.trace" if window else f"{test}.scan"
    log = folder / f"{name}.log"
    command = [str(binary), f"+test={test}", f"+period_ns={args.period_ns}",
               "+verilator+seed+1", "+verilator+rand+reset+2"]
    if window:
        command += [f"+power_trace={folder / (test + '.vcd')}",
                    f"+power_from_ns={window[0]:.3f}", f"+power_to_ns={window[1]:.3f}"]
    run(command, log, timeout=args.sim_timeout)
    return bench_figures(test, log)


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


def estimate(test, window, args, def_path, spef_path, folder, scope, saif=None):
    """Power of one run's activity: the zero-delay trace (VCD) of the window, or the timed
    run's activity of the window by cell pin (SAIF)."""
    if saif is None:
        vcd = folder / f"{test}.vcd"
        if not vcd.is_file() or vcd.stat().st_size == 0:
            raise PowerError(f"run {test} left no trace {vcd}")

        # A run that ends inside its window leaves a short trace
        with open(vcd, "rb") as trace:
            trace.seek(max(0, vcd.stat().st_size - 65536))
            stamps = re.findall(rb'^#(\d+)', trace.read(), re.M)
        if not stamps or int(stamps[-1]) < round(window[1] * 1000):
            raise PowerError(f"run {test}: the trace {vcd} stops before {window[1]} ns")
        removed = drop_hash_reals(vcd)
        if removed:
            print(f"run {test}: {removed} real bench variables with a '#' identifier left out of the trace")
        activity = {"POWER_VCD": vcd}
        kind = "vcd"
    else:
        activity = {"POWER_SAIF": saif}
        kind = "saif"
    report = folder / f"{test}.json"
    log = folder / f"{test}.power.log"
    env = power_env(POWER_DEF=def_path, POWER_SPEF=spef_path or "", POWER_SDC=args.sdc,
                    POWER_SCOPE=scope, POWER_JSON=report,
                    POWER_INSTANCES=folder / f"{test}.instances.json", **activity)
    run(tool("POWER_OPENROAD", "openroad -exit -no_init") + ["scripts/power.tcl"], log, env=env)
    text = Path(log).read_text()

    annotated = re.search(rf'^{kind}\s+(\d+)\s*$', text, re.M)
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
        text = (folder / f"{test}.instances.json").read_text()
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
    return {"total_mw": 1e3 * total, "macro_mw": 1e3 * macro, "clock_mw": 1e3 * clock,
            "coverage": coverage, "units_mw": units}


def mid_cycle(edge_ns, period_ns):
    """The first falling dsp_clk edge at or after edge_ns (ns, to the picosecond) that
    lies EDGE_CLEARANCE_PS or more after the last rising edge of apb_clk."""
    half = round(period_ns * 500)
    if half * 2 <= EDGE_CLEARANCE_PS + half:
        raise PowerError(f"dsp_clk period {period_ns} ns leaves no clearance of "
                         f"{EDGE_CLEARANCE_PS} ps after its rising edge")
    cycle = -(-round(edge_ns * 1000) // (2 * half))
    while True:
        edge = cycle * 2 * half
        last_apb = APB_FIRST_RISE_PS + (edge - APB_FIRST_RISE_PS) // APB_PERIOD_PS * APB_PERIOD_PS
        if edge - last_apb >= EDGE_CLEARANCE_PS:
            return edge / 1000
        cycle += 1


def timed_window(window, period_ns):
    return mid_cycle(window[0], period_ns), mid_cycle(window[1], period_ns)


def write_sdf(def_path, spef_path, folder):
    sdf = folder / "txdfe_typ.sdf"
    run(tool("POWER_TIMER", "openroad -exit -no_init") + ["flow/sdf.tcl"], folder / "sdf.log",
        env=power_env(SDF_DEF=def_path, SDF_SPEF=spef_path, SDF_OUT=sdf))
    if not sdf.is_file() or sdf.stat().st_size == 0:
        raise PowerError(f"no SDF {sdf} (see {folder / 'sdf.log'})")
    return sdf


def timed_command(args, netlist, sdf, folder):
    """The timed simulator's command lines: POWER_TIMED_SIM for a whole run, whose fields
    {files}, {top}, {scope}, {sdf} and {violations} are filled in here, and the same with
    POWER_TIMED_ACTIVITY added for a run that writes the activity of the window, whose
    fields {activity}, {scope}, {from} and {to} (ps) name the file and the window."""
    template = os.environ.get("POWER_TIMED_SIM", "")
    activity_template = os.environ.get("POWER_TIMED_ACTIVITY", "")
    if not template or not activity_template:
        raise PowerError("POWER_TIMED_SIM and POWER_TIMED_ACTIVITY name no timed simulator "
                         "(tools/tools.mk sets them)")
    files = folder / "files.f"
    files.write_text("".join(f"{Path(path).resolve()}\n"
                             for path in [*args.bench, netlist, *TIMED_MODELS, *SRAM_MODELS]))
    fields = {"files": files, "top": args.bench_top, "scope": f"{args.bench_top}.{args.instance}",
              "sdf": sdf}

    def fill(text, **more):
        try:
            return [word.format(**fields, **more) for word in shlex.split(text)]
        except (KeyError, IndexError, ValueError) as error:
            raise PowerError(f"timed simulator: field {error} not known")

    def command(test, window=None):
        words = fill(template, violations=folder / f"{test}{'.window' if window else ''}.violations.tsv")
        if window:
            words += fill(activity_template, activity=folder / f"{test}.nets.saif",
                          **{"from": round(window[0] * 1000), "to": round(window[1] * 1000)})
        return words
    return command


def timing_violations(test, report, scope, start_ps):
    """Rows of the simulator's violation report (tab-separated, with a header naming the
    columns instance, check and t_ref in ps), split into first synchronizer stages, checks
    at clock edges before start_ps, and the rest."""
    try:
        lines = Path(report).read_text().splitlines()
    except OSError as error:
        raise PowerError(f"run {test}: no timing-check report: {error}")
    if not lines:
        raise PowerError(f"run {test}: timing-check report {report} is empty")
    header = lines[0].split("\t")
    if "instance" not in header or "check" not in header or "t_ref" not in header:
        raise PowerError(f"run {test}: timing-check report {report} has no instance, check and t_ref columns")
    allowed, start, failures = {}, {}, {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise PowerError(f"run {test}: unparsed line in {report}: {line}")
        row = dict(zip(header, fields))
        instance = row["instance"]
        if instance.startswith(scope + "."):
            instance = instance[len(scope) + 1:]
        check = row["check"]
        data_check = check.strip("$") in ("setup", "hold", "setuphold")
        try:
            edge = float(row["t_ref"])
        except ValueError:
            raise PowerError(f"run {test}: unparsed t_ref in {report}: {line}")
        if SYNC_FIRST_STAGE.search(instance) and data_check:
            kind = allowed
        elif edge < start_ps:
            kind = start
        else:
            kind = failures
        kind[(instance, check)] = kind.get((instance, check), 0) + 1
    return allowed, start, failures


def run_timed(test, window, printed, args, command, folder, netlist):
    """A whole timed run, which must pass, and one that ends at the window's end and writes
    the activity of the window; returns the pin activity file, the nets' activity and the
    whole run's timing violations."""
    log = folder / f"{test}.log"
    run(command(test) + [f"+test={test}", f"+period_ns={args.period_ns}"], log,
        timeout=args.timed_timeout)
    figures = bench_figures(test, log)
    for name in ("power_from_ns", "power_to_ns"):
        if name in printed and figures.get(name) != printed[name]:
            raise PowerError(f"run {test}: the timed run prints {name} {figures.get(name)}, "
                             f"the zero-delay run {printed[name]}")
    # The bench first applies dsp_rst_n at dsp_clk's first falling edge, one period in;
    # until then the design holds no defined state, so checks at earlier edges are only reported.
    allowed, start, failures = timing_violations(test, folder / f"{test}.violations.tsv",
                                                 f"{args.bench_top}.{args.instance}",
                                                 float(args.period_ns) * 1000)

    # The window's run stops at the window's end, so the simulator ends it as a
    # time-out (exit 1) and the bench prints no verdict; its file must span the window.
    nets_file = folder / f"{test}.nets.saif"
    nets_file.unlink(missing_ok=True)
    window_log = folder / f"{test}.window.log"
    with open(window_log, "w") as out:
        try:
            result = subprocess.run(command(test, window) + [f"+test={test}", f"+period_ns={args.period_ns}"],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timed_timeout)
        except subprocess.TimeoutExpired:
            raise PowerError(f"run {test}: the window's timed run timed out (see {window_log})")
    text = window_log.read_text()
    if result.returncode not in (0, 1) or "BENCH FAIL" in text or "CHECK FAIL" in text:
        raise PowerError(f"run {test}: the window's timed run failed, exit {result.returncode} "
                         f"(see {window_log})")
    try:
        nets, duration, timescale = saif_pins.read_nets(nets_file, f"{args.bench_top}/{args.instance}")
    except saif_pins.SaifError as error:
        raise PowerError(f"run {test}: {error}")
    span = re.fullmatch(r'\(DURATION\s+(\d+)\)', duration)
    if timescale.replace(" ", "") != "(TIMESCALE1ps)" or span is None:
        raise PowerError(f"run {test}: activity file {nets_file} has {timescale} {duration}, not ps")
    # The simulator stops one time step short of the window's end
    wanted = round((window[1] - window[0]) * 1000)
    if not 0 <= wanted - int(span.group(1)) <= 100:
        raise PowerError(f"run {test}: activity file {nets_file} spans {span.group(1)} ps, "
                         f"not the window's {wanted} ps")
    pins_file = folder / f"{test}.saif"
    try:
        saif_pins.write_pins(nets, duration, timescale, netlist, pins_file, f"{args.bench_top}/{args.instance}")
    except saif_pins.SaifError as error:
        raise PowerError(f"run {test}: {error}")
    return pins_file, nets, allowed, start, failures


def flop_nets(netlist, flop_pins):
    """The net on each (instance, pin) of flop_pins."""
    try:
        instances, _ = saif_pins.power_breakdown.read_netlist(netlist)
    except saif_pins.power_breakdown.BreakdownError as error:
        raise PowerError(str(error))
    return {(instance, pin): instances[instance][1][pin] for instance, pin in flop_pins}


def saif_toggles(nets, flop_net, test):
    """Toggle counts (TC) of the flops' output nets in the window's activity."""
    counts = {}
    for key, net in flop_net.items():
        record = nets.get(net)
        toggle = record and re.search(r'\(TC\s+(\d+)\)', record)
        if not toggle:
            raise PowerError(f"run {test}: no toggle count for {key[0]}/{key[1]} (net {net})")
        counts[key] = int(toggle.group(1))
    return counts


def parse_windows(entries):
    windows = {}
    for entry in entries:
        match = re.fullmatch(r'(\w+)=([\d.]+):([\d.]+)', entry)
        if match is None:
            raise PowerError(f"--window {entry}: expected RUN=FROM:TO in ns")
        windows[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return windows


def rule_lines(windows, sources, rules, rules_missed):
    lines = ["", "Power-state rules on the zero-delay traces "
             + ", ".join(f"{test} {windows[test][0]:.0f} to {windows[test][1]:.0f} ns {sources[test]}"
                         for test, _, _ in STATES) + ":", ""]
    lines += state_rules.table(rules)
    lines.append(f"Rules missed: {rules_missed}" if rules_missed else "Rules: pass")
    return lines


def state_table(results, windows, sources, judged):
    lines = [f"{'State':<26}{'Run':<10}{'Window (ns)':>42}{'Total mW':>10}{'Macro mW':>10}"
             f"{'Ratio':>8}{'Target':>9}  Result"]
    full = results[FULL_LOAD]["total_mw"]
    for test, label, limit in STATES:
        figures = results[test]
        digits = 3 if sources[test].endswith("mid-cycle") else 0
        window = f"{windows[test][0]:.{digits}f} to {windows[test][1]:.{digits}f} {sources[test]}"
        ratio = figures["total_mw"] / full
        target = "-" if limit is None else f"<= {100 * limit:.0f}%"
        verdict = "-" if limit is None or not judged else ("pass" if ratio <= limit else "FAIL")
        lines.append(f"{label:<26}{test:<10}{window:>42}{figures['total_mw']:>10.3f}"
                     f"{figures['macro_mw']:>10.3f}{100 * ratio:>7.1f}%{target:>9}  {verdict}")
    return lines


def timed_lines(results, timed, toggles, violations):
    lines = ["", "Zero-delay against timed activity (the targets are judged on the timed figures):", "",
             f"{'Run':<10}{'Zero mW':>10}{'Timed mW':>10}{'Glitch share':>14}{'Zero ratio':>12}"
             f"{'Timed ratio':>13}"]
    for test, _, _ in STATES:
        zero, late = results[test]["total_mw"], timed[test]["total_mw"]
        lines.append(f"{test:<10}{zero:>10.3f}{late:>10.3f}{100 * (late - zero) / late:>13.1f}%"
                     f"{100 * zero / results[FULL_LOAD]['total_mw']:>11.1f}%"
                     f"{100 * late / timed[FULL_LOAD]['total_mw']:>12.1f}%")
    lines += ["", f"{'Unit (mW)':<26}" + "".join(f"{test + ' zero':>15}{test + ' timed':>15}"
                                                  for test, _, _ in STATES)]
    units = sorted(timed[FULL_LOAD]["units_mw"], key=lambda u: -timed[FULL_LOAD]["units_mw"][u])
    for unit in units:
        lines.append(f"{unit:<26}" + "".join(
            f"{results[test]['units_mw'].get(unit, 0.0):>15.3f}{timed[test]['units_mw'].get(unit, 0.0):>15.3f}"
            for test, _, _ in STATES))
    lines += ["", "Flip-flop outputs, toggles in the window, zero-delay against timed:"]
    for test, _, _ in STATES:
        figures = toggles[test]
        differ = figures["differ"]
        lines.append(f"  {test}: {figures['outputs']} outputs, {figures['zero']} toggles zero-delay, "
                     f"{figures['timed']} timed, {len(differ)} differ" + (":" if differ else ""))
        lines += [f"    {name} {zero} zero-delay, {late} timed" for name, zero, late in differ[:20]]
    lines += ["", "Timing-check violations of the timed runs (whole run; first synchronizer stages and "
                  "edges before the bench first applies dsp_rst_n are expected, any other fails):"]
    for test, _, _ in STATES:
        kinds = violations[test]
        lines.append(f"  {test}: {sum(kinds['synchronizer'].values())} at first synchronizer stages, "
                     f"{sum(kinds['start'].values())} before the first reset, "
                     f"{sum(kinds['other'].values())} elsewhere")
        for kind, label in (("synchronizer", "expected"), ("start", "before reset"), ("other", "FAIL")):
            lines += [f"    {label}: {count} x {check} at {instance}"
                      for (instance, check), count in sorted(kinds[kind].items())]
    return lines


def summary_lines(args, def_path, spef_path, windows, sources, results, gating, rules, misses,
                  timed=None, toggles=None, violations=None):
    rules_missed = sum(not row["pass"] for rows in rules.values() for row in rows)
    if args.rules_only:
        lines = [f"txdfe power-state rules, stage {args.stage}: netlist {args.netlist or 'of ' + def_path}, "
                 "no power figures"]
        lines += rule_lines(windows, sources, rules, rules_missed)
        lines += ["", "RESULT " + ("FAIL: " + "; ".join(misses) if misses else "PASS")]
        return lines
    parasitics = f"extracted ({spef_path})" if spef_path else "estimated from the placement"
    lines = [f"txdfe power, stage {args.stage}: {def_path}, parasitics {parasitics}, typical corner", ""]
    if timed:
        lines += ["Timed activity (SDF of the layout at the typical corner, glitches included):", ""]
        lines += state_table(timed, windows, sources, True)
        lines += ["", "Zero-delay activity, same windows:", ""]
        lines += state_table(results, windows, sources, False)
        lines += timed_lines(results, timed, toggles, violations)
    else:
        lines += state_table(results, windows, sources, True)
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
    parser.add_argument("--timed", action="store_true",
                        help="also run each state timed, on the layout's SDF, and judge the targets "
                             "on the timed activity")
    parser.add_argument("--sdf", help="delays of the layout for the timed runs (default: written "
                                      "from the layout and the parasitics)")
    parser.add_argument("--timed-timeout", type=int, default=3600)
    args = parser.parse_args()
    if args.netlist and not args.rules_only:
        parser.error("--netlist needs --rules-only, as the power tool reads the layout")
    if args.timed and args.rules_only:
        parser.error("--timed needs the power tool, not --rules-only")

    def_path = args.def_path or STAGE_INPUTS[args.stage][0]
    spef_path = args.spef if args.spef is not None else STAGE_INPUTS[args.stage][1]
    out = Path(args.out)
    work = out / args.stage
    # With timed runs the two kinds of reports stand side by side
    zero_dir = work / "zero" if args.timed else work
    timed_dir = work / "timed"
    for folder in [work, zero_dir] + ([timed_dir] if args.timed else []):
        folder.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.txt"
    summary.unlink(missing_ok=True)
    zero_scope = f"TOP/{args.bench_top}/{args.instance}"
    timed_scope = f"{args.bench_top}/{args.instance}"

    try:
        # The parasitics matter only to the power tool
        if args.rules_only:
            spef_path = None
        # Without parasitics the timed runs' delays come from wires estimated on the
        # placement, which serves to compare layouts of one stage
        if args.timed and not spef_path and args.stage == "route":
            raise PowerError("--timed on the routed layout needs its parasitics (--spef)")
        timed_inputs = [*TIMED_MODELS, args.sdf] if args.timed else []
        for path in [def_path, spef_path, args.sdc, *args.bench, CELL_LIB, *SRAM_MODELS, args.netlist,
                     *timed_inputs]:
            if path and not Path(path).is_file():
                raise PowerError(f"missing input {path}")
        overrides = parse_windows(args.window)

        # Clock-gating share
        gating = None if args.rules_only else gating_share.gating_share(def_path, [CELL_LIB])

        # Simulator on the layout's netlist
        netlist = Path(args.netlist) if args.netlist else write_netlist(def_path, work)
        models = write_cell_models(work)
        binary = build_simulator(args, netlist, models, work)

        # Timed simulator on the same netlist, with the layout's delays
        if args.timed:
            sdf = Path(args.sdf) if args.sdf else write_sdf(def_path, spef_path, timed_dir)
            timed_sim = timed_command(args, netlist, sdf, timed_dir)
            flop_pins = netlist_outputs(netlist, sequential_outputs(CELL_LIB))
            flop_net = flop_nets(netlist, flop_pins)
            counter = build_counter(work, tool("POWER_CXX", "g++ -O2 -std=c++17"))

        # Windows from a first pass, then the traced runs, their rules and their power
        windows = {}
        sources = {}
        rules = {}
        state_misses = {}
        results = {}
        timed_results = {}
        toggles = {}
        violations = {}
        # The three states run side by side, each with its own files
        def run_state(test):
            figures = {} if test in overrides else simulate(binary, test, args, zero_dir)
            windows[test], sources[test] = find_window(test, figures, overrides)
            if args.timed:
                windows[test] = timed_window(windows[test], float(args.period_ns))
                sources[test] += ", mid-cycle"
            simulate(binary, test, args, zero_dir, windows[test])
            zero_vcd = zero_dir / f"{test}.vcd"
            rules[test], missed = state_rules.check(
                test, zero_vcd, netlist, zero_scope,
                windows[test], float(args.period_ns), args.opened_spare_gates)
            state_misses[test] = missed
            if args.rules_only:
                if not args.keep_traces:
                    zero_vcd.unlink()
                return
            results[test] = estimate(test, windows[test], args, def_path, spef_path, zero_dir, zero_scope)
            if not args.timed:
                if not args.keep_traces:
                    zero_vcd.unlink()
                return

            timed_saif, timed_nets, allowed, start, failures = run_timed(
                test, windows[test], figures, args, timed_sim, timed_dir, netlist)
            violations[test] = {"synchronizer": allowed, "start": start, "other": failures}
            timed_results[test] = estimate(test, windows[test], args, def_path, spef_path, timed_dir,
                                           timed_scope, saif=timed_saif)
            zero_counts = count_toggles(counter, zero_vcd, zero_scope, flop_pins, windows[test], zero_dir)
            timed_counts = saif_toggles(timed_nets, flop_net, test)
            toggles[test] = {"outputs": len(flop_pins), "zero": sum(zero_counts.values()),
                             "timed": sum(timed_counts.values()),
                             "differ": compare_toggles(zero_counts, timed_counts)}
            if not args.keep_traces:
                zero_vcd.unlink()

        with concurrent.futures.ThreadPoolExecutor(max_workers=len(STATES)) as pool:
            for future in [pool.submit(run_state, test) for test, _, _ in STATES]:
                future.result()
        rule_misses = [miss for test, _, _ in STATES for miss in state_misses[test]]
        order = [test for test, _, _ in STATES]
        toggles = {test: toggles[test] for test in order if test in toggles}
        violations = {test: violations[test] for test in order if test in violations}
    except (PowerError, gating_share.GatingError, state_rules.RuleError, OSError) as error:
        print(f"power: {error}", file=sys.stderr)
        summary.write_text(f"txdfe power, stage {args.stage}\n\nRESULT ERROR: {error}\n")
        return 2

    misses = []
    if not args.rules_only:
        judged = timed_results if args.timed else results
        full = judged[FULL_LOAD]["total_mw"]
        for test, label, limit in STATES:
            if limit is not None and judged[test]["total_mw"] / full > limit:
                misses.append(f"{label} at {100 * judged[test]['total_mw'] / full:.1f}% of full load"
                              + (" (timed)" if args.timed else ""))
        if gating["share"] < GATING_TARGET:
            misses.append(f"clock-gating share {100 * gating['share']:.1f}%")
    for test in toggles:
        differ = toggles[test]["differ"]
        if differ:
            misses.append(f"{test}: {len(differ)} flop outputs toggle differently in the timed run, such as "
                          + ", ".join(f"{name} ({zero} zero-delay, {timed} timed)"
                                      for name, zero, timed in differ[:5]))
    for test in violations:
        other = violations[test]["other"]
        if other:
            misses.append(f"{test}: {sum(other.values())} timing-check violations outside a synchronizer's first stage "
                          "after the first reset, such as " + ", ".join(f"{check} at {instance}"
                                                              for instance, check in list(other)[:5]))
    misses += rule_misses

    lines = summary_lines(args, def_path, spef_path, windows, sources, results, gating, rules, misses,
                          timed_results, toggles, violations)
    summary.write_text("\n".join(lines) + "\n")
    gating_figures = gating and {k: v for k, v in gating.items() if k != "ungated_by_unit"}
    violation_figures = {test: {kind: [{"instance": instance, "check": check, "count": count}
                                       for (instance, check), count in rows.items()]
                                for kind, rows in kinds.items()} for test, kinds in violations.items()}
    (out / f"summary-{args.stage}.json").write_text(json.dumps(
        {"stage": args.stage, "def": def_path, "spef": spef_path, "netlist": args.netlist,
         "windows_ns": windows, "window_sources": sources, "runs": results, "timed_runs": timed_results,
         "flop_toggles": toggles, "timing_violations": violation_figures, "gating": gating_figures,
         "state_rules": rules, "misses": misses}, indent=2) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
