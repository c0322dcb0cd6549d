#!/usr/bin/env python3
"""Reset from all-X on the routed netlist, four-state: both resets held for their
minimum length, released, then idle inputs; every control output and the DAC port
must be known and at its reset value."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim  # noqa: E402

# Minimum reset lengths of the specification (Resets), in rising edges
DSP_RESET = {"dsp": 16, "apb": 4}
APB_RESET = {"dsp": 16, "apb": 8}
# The DAC port reads zero from the third dsp_clk edge after dsp_rst_n falls
FIRST_DSP_CHECK = 3
IDLE_CYCLES = 400

BENCH = """\
`timescale 1ns/1ps
module reset_xcheck_tb;
  logic dsp_clk = 1'b0, apb_clk = 1'b0;
  logic dsp_rst_n = 1'b0, apb_rst_n = 1'b0;
  wire [7:0] scan_out;
  wire [13:0] dac_i, dac_q;
  wire [31:0] apb_prdata;
  wire ctl_cmd_ready, ctl_frame_end, ctl_hop_pending, apb_pready, apb_pslverr;
  int dsp_edges = 0, apb_edges = 0;

  txdfe dut (
    .dsp_clk(dsp_clk), .dsp_rst_n(dsp_rst_n), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .ctl_cmd_valid(1'b0), .ctl_cmd_ready(ctl_cmd_ready), .ctl_cmd_data(32'd0),
    .ctl_carrier_on(1'b0), .ctl_frame_end(ctl_frame_end), .ctl_hop_pending(ctl_hop_pending),
    .dac_i(dac_i), .dac_q(dac_q), .adc_i(14'd0), .adc_q(14'd0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(14'd0),
    .apb_pwdata(32'd0), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(8'd0), .scan_out(scan_out));

  // functional clocks; apb_clk starts a third of a dsp period late, as in the bench
  always #(@DSP_HALF@) dsp_clk = ~dsp_clk;
  initial begin
    #(@APB_DELAY@);
    forever #(@APB_HALF@) apb_clk = ~apb_clk;
  end

  // outputs are sampled just before the rising edge of their clock; each reset
  // rises 1 ns after the edge that completes its minimum length
  bit dsp_due = 1'b0, apb_due = 1'b0;
  task automatic releases();
    if (!dsp_due && dsp_edges >= @DSP_DSP@ && apb_edges >= @DSP_APB@) begin
      dsp_due = 1'b1;
      dsp_rst_n <= #1 1'b1;
      $display("RELEASE dsp_rst_n after %0d dsp_clk and %0d apb_clk edges", dsp_edges, apb_edges);
    end
    if (!apb_due && dsp_edges >= @APB_DSP@ && apb_edges >= @APB_APB@) begin
      apb_due = 1'b1;
      apb_rst_n <= #1 1'b1;
      $display("RELEASE apb_rst_n after %0d dsp_clk and %0d apb_clk edges", dsp_edges, apb_edges);
    end
  endtask
  always @(posedge dsp_clk) begin
    $display("DSP %0d %b %b %b %b %b", dsp_edges, ctl_cmd_ready, ctl_frame_end,
             ctl_hop_pending, dac_i, dac_q);
    dsp_edges++;
    releases();
  end
  always @(posedge apb_clk) begin
    $display("APB %0d %b %b", apb_edges, apb_pready, apb_pslverr);
    apb_edges++;
    releases();
  end

  initial begin
    wait (dsp_rst_n && apb_rst_n);
    repeat (@IDLE@) @(posedge dsp_clk);
    #1 $display("RESET DONE");
    $finish;
  end
endmodule
"""

DSP_OUTPUTS = ["ctl_cmd_ready", "ctl_frame_end", "ctl_hop_pending", "dac_i", "dac_q"]
APB_OUTPUTS = ["apb_pready", "apb_pslverr"]


def write_bench(path, dsp_reset, apb_reset, dsp_ns, apb_ns, idle):
    values = {
        "@DSP_HALF@": f"{dsp_ns / 2:g}", "@APB_HALF@": f"{apb_ns / 2:g}",
        "@APB_DELAY@": f"{dsp_ns / 2 + 3.333:g}",
        "@DSP_DSP@": dsp_reset["dsp"], "@DSP_APB@": dsp_reset["apb"],
        "@APB_DSP@": apb_reset["dsp"], "@APB_APB@": apb_reset["apb"], "@IDLE@": idle,
    }
    text = BENCH
    for key, value in values.items():
        text = text.replace(key, str(value))
    Path(path).write_text(text)


def judge(log):
    """Failures and the first edge after which each domain's outputs stayed right."""
    if "RESET DONE" not in log:
        raise netsim.SimError("the bench did not finish")
    releases = [line for line in log.splitlines() if line.startswith("RELEASE")]
    if len(releases) != 2:
        raise netsim.SimError("the bench did not release both resets")
    failures = []
    count = 0
    settled = {"dsp": None, "apb": None}
    for line in log.splitlines():
        fields = line.split()
        if fields[:1] == ["DSP"]:
            edge, values = int(fields[1]), fields[2:]
            names = DSP_OUTPUTS
            first = FIRST_DSP_CHECK
            domain = "dsp"
        elif fields[:1] == ["APB"]:
            edge, values = int(fields[1]), fields[2:]
            names = APB_OUTPUTS
            first = 1
            domain = "apb"
        else:
            continue
        good = all(set(v) == {"0"} for v in values)
        if good and settled[domain] is None:
            settled[domain] = edge
        if not good:
            settled[domain] = None
            if edge >= first:
                count += 1
            if edge >= first and len(failures) < 10:
                bad = ", ".join(f"{n} {v}" for n, v in zip(names, values) if set(v) != {"0"})
                failures.append(f"{domain} edge {edge}: {bad}")
    return failures, count, settled, releases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=netsim.NETLIST)
    parser.add_argument("--out", default="build/txdfe/own/reset_xcheck")
    parser.add_argument("--dsp-period-ns", type=float, default=7.518)
    parser.add_argument("--apb-period-ns", type=float, default=20.0)
    parser.add_argument("--dsp-reset", default=None, metavar="DSP,APB",
                        help="edges of each clock that dsp_rst_n is held for (default the minimum)")
    parser.add_argument("--apb-reset", default=None, metavar="DSP,APB",
                        help="edges of each clock that apb_rst_n is held for (default the minimum)")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    work = Path(args.out)
    work.mkdir(parents=True, exist_ok=True)

    def lengths(text, default):
        if text is None:
            return default
        dsp, apb = (int(v) for v in text.split(","))
        return {"dsp": dsp, "apb": apb}

    dsp_reset = lengths(args.dsp_reset, DSP_RESET)
    apb_reset = lengths(args.apb_reset, APB_RESET)
    try:
        bench = work / "reset_xcheck_tb.sv"
        write_bench(bench, dsp_reset, apb_reset, args.dsp_period_ns, args.apb_period_ns, IDLE_CYCLES)
        log = netsim.simulate(work, args.netlist, bench, "reset_xcheck_tb", timeout=args.timeout)
        failures, count, settled, releases = judge(log)
    except (netsim.SimError, OSError, ValueError) as error:
        print(f"reset_xcheck: ERROR: {error}", file=sys.stderr)
        return 2

    print(f"reset from X of {args.netlist}: dsp_rst_n held {dsp_reset['dsp']} dsp_clk and "
          f"{dsp_reset['apb']} apb_clk edges, apb_rst_n {apb_reset['dsp']} and {apb_reset['apb']}, "
          f"then {IDLE_CYCLES} idle dsp_clk cycles")
    for line in releases:
        print(line)
    print(f"checked from dsp_clk edge {FIRST_DSP_CHECK}: {', '.join(DSP_OUTPUTS)} at 0; "
          f"from apb_clk edge 1: {', '.join(APB_OUTPUTS)} at 0")
    for domain in ("dsp", "apb"):
        edge = settled[domain]
        print(f"FIGURE {domain}_outputs_known_from_edge {edge if edge is not None else 'never'}")
    for failure in failures:
        print(f"  {failure}")
    print("RESULT " + (f"FAIL: {count} samples with an unknown or wrong output" if count else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
