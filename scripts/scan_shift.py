#!/usr/bin/env python3
"""Scan shift of the routed netlist: every scan_out delivers its scan_in pattern after
exactly its chain's length, as traced in the netlist."""
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim  # noqa: E402

CHAINS = 8
PERIOD_NS = 40.0
SPARE_PREFIX = "spare_"

BENCH = """\
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int N = @N@;
  logic dsp_clk = 1'b0, apb_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [13:0] dac_i, dac_q;
  wire [31:0] apb_prdata;
  wire ctl_cmd_ready, ctl_frame_end, ctl_hop_pending, apb_pready, apb_pslverr;
  logic [N-1:0] pattern [8];

  txdfe dut (
    .dsp_clk(dsp_clk), .dsp_rst_n(1'b1), .apb_clk(apb_clk), .apb_rst_n(1'b1),
    .ctl_cmd_valid(1'b0), .ctl_cmd_ready(ctl_cmd_ready), .ctl_cmd_data(32'd0),
    .ctl_carrier_on(1'b0), .ctl_frame_end(ctl_frame_end), .ctl_hop_pending(ctl_hop_pending),
    .dac_i(dac_i), .dac_q(dac_q), .adc_i(14'd0), .adc_q(14'd0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(14'd0),
    .apb_pwdata(32'd0), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out));

  // both clocks at the shift period, in phase
  always #(@HALF@) begin
    dsp_clk = ~dsp_clk;
    apb_clk = ~apb_clk;
  end

  initial begin
@PATTERNS@
    // drive a bit after each falling edge, sample scan_out before each rising edge
    for (int i = 0; i < N; i++) begin
      #(@QUARTER@);
      for (int k = 0; k < 8; k++)
        scan_in[k] = pattern[k][N - 1 - i];
      #(@QUARTER@);
      $display("SHIFT %0d %b", i, scan_out);
      #(@HALF@);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def patterns(lengths, seed):
    """A random header longer than the longest chain, then alternating bits, per chain."""
    longest = max(lengths)
    rng = random.Random(seed)
    header = longest + 16
    stream = []
    for _ in range(CHAINS):
        bits = [rng.randint(0, 1) for _ in range(header)]
        bits += [(i & 1) for i in range(longest + 16)]
        stream.append(bits)
    return stream


def write_bench(path, stream):
    n = len(stream[0])
    lines = []
    for k, bits in enumerate(stream):
        lines.append(f"    pattern[{k}] = {n}'b{''.join(map(str, bits))};")
    text = (BENCH.replace("@N@", str(n)).replace("@PATTERNS@", "\n".join(lines))
            .replace("@HALF@", f"{PERIOD_NS / 2:g}").replace("@QUARTER@", f"{PERIOD_NS / 4:g}"))
    Path(path).write_text(text)


def read_outputs(log, n):
    seen = {}
    done = False
    for line in log.splitlines():
        fields = line.split()
        if fields[:1] == ["SHIFT"]:
            if fields[1] == "DONE":
                done = True
            else:
                seen[int(fields[1])] = fields[2]
    if not done or len(seen) != n:
        raise netsim.SimError(f"the bench printed {len(seen)} of {n} cycles")
    # scan_out printed as bits 7 down to 0
    return [[seen[i][7 - k] for i in range(n)] for k in range(CHAINS)]


def measured_delay(sent, got, invert, limit):
    """The one shift d at which every output bit equals the bit sent d cycles before."""
    want = [str(b ^ invert) for b in sent]
    fits = [d for d in range(1, limit) if all(got[i] == want[i - d] for i in range(d, len(sent)))]
    return fits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=netsim.NETLIST)
    parser.add_argument("--out", default="build/txdfe/own/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)

    try:
        netsim.inputs_present([args.netlist])
        instances = netsim.read_instances(args.netlist)
        chains = netsim.scan_chains(instances, CHAINS)
        lengths = [len(c["flops"]) for c in chains]
        on_chains = {name for c in chains for name in c["flops"]}
        off_chains = sorted(name for name, (cell, _) in instances.items()
                            if cell.startswith("sg13g2_sdf") and name not in on_chains)
        stream = patterns(lengths, args.seed)
        bench = work / "scan_shift_tb.sv"
        write_bench(bench, stream)
        log = netsim.simulate(work, args.netlist, bench, "scan_shift_tb", timeout=args.timeout)
        outputs = read_outputs(log, len(stream[0]))
    except (netsim.SimError, OSError) as error:
        print(f"scan_shift: ERROR: {error}", file=sys.stderr)
        return 2

    failures = []
    print(f"scan shift of {args.netlist}: test_mode 1, scan_en 1, both clocks at {PERIOD_NS:g} ns, "
          f"{len(stream[0])} cycles")
    print(f"{'Chain':<7}{'Clock':<9}{'Netlist length':>15}{'Spare flops':>12}{'Inversions':>12}"
          f"{'Measured':>10}  Result")
    for k in range(CHAINS):
        invert = chains[k]["inversions"] & 1
        fits = measured_delay(stream[k], outputs[k], invert, len(stream[k]) // 2)
        measured = str(fits[0]) if len(fits) == 1 else ("none" if not fits else "several")
        verdict = "pass" if fits == [lengths[k]] else "FAIL"
        if verdict == "FAIL":
            failures.append(f"chain {k}: {lengths[k]} flops in the netlist, delivered after {measured}")
        clock = "apb_clk" if k == 7 else "dsp_clk"
        spares = sum(1 for name in chains[k]["flops"] if name.startswith(SPARE_PREFIX))
        print(f"{k:<7}{clock:<9}{lengths[k]:>15}{spares:>12}{chains[k]['inversions']:>12}{measured:>10}  {verdict}")
    if off_chains:
        failures.append(f"{len(off_chains)} scan flops on no chain, first {off_chains[0]}")
    print(f"FIGURE scan_flops {sum(lengths)}")
    print(f"FIGURE spare_flops {sum(1 for name in on_chains if name.startswith(SPARE_PREFIX))}")
    print("RESULT " + ("FAIL: " + "; ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
