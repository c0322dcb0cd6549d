#!/usr/bin/env python3
"""Fixed latencies of the specification, measured on the routed netlist (or the RTL)
in the top-level bench's workload and cw runs, against the documented constants."""
import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim  # noqa: E402

# Documented constants (specification, fixed latencies)
L_CMD = 1287
FRAME_END = 1223
MIXER_TO_DAC = 7
MIXER_TO_DAC_LIMIT = 9
# Their parts: accepting edge to env_valid, env_valid to the cic output's centre
ACCEPT_TO_ENV = 64
ENV_TO_CIC_CENTRE = 1215
# A settled envelope: this many samples unchanged after a step (longer than the response)
SETTLED_SAMPLES = 80

PROBES = {
    # name: (signal, width)
    "ready": ("ctl_cmd_ready", 1),
    "valid": ("ctl_cmd_valid", 1),
    "frame_end": ("ctl_frame_end", 1),
    "dac_i": ("dac_i", 14),
    "dac_q": ("dac_q", 14),
    "env_valid": ("u_encoder.env_valid", 1),
    "last_edge": ("u_encoder.frame_last_edge", 1),
    "env": ("u_encoder.env", 16),
    "cic": ("u_cic.dout", 16),
    "mixer": ("u_mixer.env_reg", 16),
}

BENCH = """\
`timescale 1ns/1ps
module latency_tb;
  txdfe_tb tb ();
@WIRES@
  int cycle = 0;
  // sampled at each rising edge of dsp_clk, before the registers take it
  always @(posedge tb.dsp_clk) begin
    $display("LAT %0d @FORMAT@", cycle, @ARGS@);
    cycle++;
  end
endmodule
"""


def probe(signal, width, rtl):
    """The bench's view of a port or of a register's output below dut."""
    if "." not in signal:
        return f"tb.{signal}"
    if rtl:
        return f"tb.dut.{signal}"
    if width == 1:
        return f"tb.dut.{netsim.escaped(signal)}"
    bits = [f"tb.dut.{netsim.escaped(f'{signal}[{b}]')}" for b in range(width - 1, -1, -1)]
    return "{" + ", ".join(bits) + "}"


def write_bench(path, rtl):
    wires = [f"  wire [{w - 1}:0] p_{n} = {probe(s, w, rtl)};" for n, (s, w) in PROBES.items()]
    text = (BENCH.replace("@WIRES@", "\n".join(wires))
            .replace("@FORMAT@", " ".join("%h" for _ in PROBES))
            .replace("@ARGS@", ", ".join(f"p_{n}" for n in PROBES)))
    Path(path).write_text(text)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def read_trace(log):
    verdicts = [line.strip() for line in log.splitlines() if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        raise netsim.SimError("the bench run did not pass")
    rows = []
    for line in log.splitlines():
        fields = line.split()
        if fields[:1] != ["LAT"]:
            continue
        if any(c in "xXzZ" for f in fields[2:] for c in f):
            rows.append(None)
            continue
        values = {n: int(f, 16) for n, f in zip(PROBES, fields[2:])}
        for n in ("env", "cic", "mixer"):
            values[n] = signed(values[n], 16)
        for n in ("dac_i", "dac_q"):
            values[n] = signed(values[n], 14)
        rows.append(values)
    if not rows:
        raise netsim.SimError("the bench printed no samples")
    return rows


def frame_end_latency(rows):
    """Cycles from each final rising edge's first sample at the encoder to its ctl_frame_end."""
    edges = [t for t, r in enumerate(rows) if r and r["last_edge"]]
    ends = [t for t, r in enumerate(rows) if r and r["frame_end"]]
    if not edges or len(edges) != len(ends):
        raise netsim.SimError(f"{len(edges)} final rising edges, {len(ends)} ctl_frame_end pulses")
    return [e - s for s, e in zip(edges, ends)]


def cic_to_mixer(rows):
    """The one delay at which the mixer's input register follows the cic output while it moves."""
    best = []
    for d in range(0, 5):
        pairs = [(rows[t]["mixer"], rows[t - d]["cic"]) for t in range(d, len(rows))
                 if rows[t] and rows[t - d] and rows[t - d]["cic"] != 0]
        if pairs and all(a == b for a, b in pairs):
            best.append(d)
    return best


def accept_to_env(rows):
    """From the accepting edge of a word that starts a frame in CW to the first encoder
    sample that leaves the CW level."""
    figures = []
    valid = [t for t, r in enumerate(rows) if r and r["env_valid"]]
    for t, r in enumerate(rows):
        if not (r and r["ready"] and r["valid"]):
            continue
        before = [v for v in valid if v <= t][-4:]
        if len(before) < 4 or len({rows[v]["env"] for v in before}) != 1:
            continue  # not from a steady level
        level = rows[before[-1]]["env"]
        after = [v for v in valid if v > t and rows[v]["env"] != level]
        if after:
            figures.append(after[0] - t)
    return figures


def env_to_cic_centre(rows):
    """Centre of the chain's response, from a step of the envelope that settles: the
    centroid of the cic output's changes less that of the envelope's changes."""
    figures = []
    valid = [t for t, r in enumerate(rows) if r and r["env_valid"]]
    samples = [rows[t]["env"] for t in valid]
    i = SETTLED_SAMPLES
    while i < len(samples):
        # a steady level, then a change that settles for SETTLED_SAMPLES samples
        if samples[i] == samples[i - 1] or len(set(samples[i - SETTLED_SAMPLES:i])) != 1:
            i += 1
            continue
        j = i
        while j + 1 < len(samples) and samples[j + 1] != samples[j]:
            j += 1
        if j + SETTLED_SAMPLES >= len(samples) or len(set(samples[j:j + SETTLED_SAMPLES])) != 1:
            i = j + 1
            continue
        start, end = valid[i], valid[j + SETTLED_SAMPLES - 1]
        steps = [(valid[k], samples[k] - samples[k - 1]) for k in range(i, j + 1)]
        changes = [(t, rows[t]["cic"] - rows[t - 1]["cic"]) for t in range(start + 1, end + 1)
                   if rows[t] and rows[t - 1]]
        total_in = sum(d for _, d in steps)
        total_out = sum(d for _, d in changes)
        if total_in and total_out and abs(rows[end]["cic"] - rows[start]["cic"]) > 1000:
            # A step changes every later sample, so its output changes are centred half
            # a sample (16 cycles) before the response of its first sample; taking each
            # difference at the later of its two cycles adds half a cycle.
            centre = (sum(t * d for t, d in changes) / total_out
                      - sum(t * d for t, d in steps) / total_in + 16 - 0.5)
            figures.append(round(2 * centre) / 2)
        i = j + SETTLED_SAMPLES
    return figures


def mixer_to_dac(rows, largest=16):
    """The delay at which the DAC magnitude best follows the mixer input's magnitude
    (least squares over the samples above 2000 in magnitude)."""
    residuals = {}
    for d in range(1, largest + 1):
        pairs = [(abs(rows[t - d]["mixer"]), math.hypot(rows[t]["dac_i"], rows[t]["dac_q"]))
                 for t in range(d, len(rows))
                 if rows[t] and rows[t - d] and abs(rows[t - d]["mixer"]) > 2000]
        if len(pairs) < 1000:
            return []
        gain = sum(x * y for x, y in pairs) / sum(x * x for x, _ in pairs)
        residuals[d] = math.sqrt(sum((y - gain * x) ** 2 for x, y in pairs) / len(pairs))
    best = min(residuals, key=residuals.get)
    return [best] if 1 < best < largest else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=netsim.NETLIST)
    parser.add_argument("--rtl", action="store_true", help="measure on the RTL of design.json instead")
    parser.add_argument("--out", default="build/txdfe/own/latency")
    parser.add_argument("--tests", default="workload,cw")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    out = Path(args.out)

    measured = {"frame_end": [], "cic_to_mixer": [], "mixer_to_dac": [], "accept_to_env": [],
                "env_to_cic_centre": []}
    try:
        design = json.loads(Path("design.json").read_text())
        sources = design["files"] if args.rtl else [args.netlist]
        bench_files = design["bench"]["files"]
        for test in args.tests.split(","):
            work = out / test
            work.mkdir(parents=True, exist_ok=True)
            bench = work / "latency_tb.sv"
            write_bench(bench, args.rtl)
            if args.rtl:
                netsim.inputs_present(sources)
                files = work / "files.f"
                files.write_text("\n".join([*map(str, netsim.CELL_MODELS), *map(str, netsim.SRAM_MODELS), *sources, *bench_files,
                                            str(bench)]) + "\n")
                log = netsim.run(netsim.simulator() + ["-f", str(files), "--top", "latency_tb",
                                                       f"+test={test}", "+period_ns=7.518"],
                                 work / "sim.log", args.timeout)
            else:
                extra = ["+test=" + test, "+period_ns=7.518"]
                files = [*bench_files]
                combined = work / "bench_all.sv"
                combined.write_text("".join(Path(f).read_text() + "\n" for f in files)
                                    + bench.read_text())
                log = netsim.simulate(work, args.netlist, combined, "latency_tb", extra, args.timeout)
            rows = read_trace(log)
            if test == "workload":
                measured["frame_end"] += frame_end_latency(rows)
                measured["cic_to_mixer"] += cic_to_mixer(rows)
                measured["mixer_to_dac"] += mixer_to_dac(rows)
                measured["accept_to_env"] += accept_to_env(rows)
            measured["env_to_cic_centre"] += env_to_cic_centre(rows)
        for name, values in measured.items():
            if not values:
                raise netsim.SimError(f"no measurement of {name}")
    except (netsim.SimError, OSError, KeyError, ValueError) as error:
        print(f"latency_check: ERROR: {error}", file=sys.stderr)
        return 2

    def one(name):
        values = sorted(set(measured[name]))
        return values[0] if len(values) == 1 else None

    parts = [one(n) for n in ("accept_to_env", "env_to_cic_centre", "cic_to_mixer", "mixer_to_dac")]
    l_cmd = sum(parts) if None not in parts else None
    mixer = one("mixer_to_dac")
    rows = [
        ("mixer input register to DAC port", mixer, MIXER_TO_DAC,
         f"documented {MIXER_TO_DAC}, at most {MIXER_TO_DAC_LIMIT}"),
        ("accepting edge to DAC port (L_CMD)", l_cmd, L_CMD, f"documented {L_CMD}"),
        ("final rising edge at the encoder to ctl_frame_end", one("frame_end"), FRAME_END,
         f"documented {FRAME_END}"),
        ("  accepting edge to env_valid", one("accept_to_env"), ACCEPT_TO_ENV, ""),
        ("  env_valid to cic output centre", one("env_to_cic_centre"), ENV_TO_CIC_CENTRE, ""),
        ("  cic output to mixer input register", one("cic_to_mixer"), 1, ""),
    ]
    source = "RTL" if args.rtl else args.netlist
    print(f"latencies on {source}, runs {args.tests}")
    print(f"{'Path':<52}{'Measured':>10}{'Expected':>10}  {'Events':>6}  Result")
    failures = []
    for (label, value, expected, note), key in zip(rows, ["mixer_to_dac", None, "frame_end",
                                                          "accept_to_env", "env_to_cic_centre",
                                                          "cic_to_mixer"]):
        events = len(measured[key]) if key else "-"
        shown = "varies" if value is None else f"{value:g}"
        verdict = "pass" if value == expected else "FAIL"
        if verdict == "FAIL":
            spread = sorted(set(measured[key])) if key else parts
            failures.append(f"{label.strip()} {shown} (seen {spread}), expected {expected}")
        print(f"{label:<52}{shown:>10}{expected:>10}  {events!s:>6}  {verdict} {note}")
    print(f"FIGURE mixer_to_dac_cycles {mixer}")
    print(f"FIGURE l_cmd_cycles {l_cmd}")
    print(f"FIGURE frame_end_cycles {one('frame_end')}")
    print("RESULT " + ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
