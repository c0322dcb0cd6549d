#!/usr/bin/env python3
"""Prepare an eqcheck run: a copy of the netlist without the scan outputs, and the job file."""
import re
import sys
from pathlib import Path

netlist, folder, kit = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
removed = ["scan_out"]

text = Path(netlist).read_text()
head_end = text.index(";")
head = text[:head_end]
for port in removed:
    head = re.sub(r",\s*\b%s\b" % port, "", head)
    head = re.sub(r"\b%s\b\s*,\s*" % port, "", head)
body = text[head_end:]
for port in removed:
    body = re.sub(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % port,
                  r"\1wire\2%s;" % port, body, count=1, flags=re.M)
(folder / "in").mkdir(parents=True, exist_ok=True)
(folder / "in" / "net.v").write_text(head + body)

libs = [
    f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{kit}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
]
hints = "hints: ['in/st']\n" if (folder / "in" / "st").is_dir() else ""

# Out-of-range reads leave x in the reference; an x then lets either value pass
findings = folder / "in" / "findings.txt"
open_kinds = {"x", "undriven", "full_case", "parallel_case"}
open_bits = findings.exists() and any(line.split(" ", 1)[0] in open_kinds for line in findings.read_text().splitlines())
golden_x = "dont_care" if open_bits else "free"
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'txdfe'
verilog_design2_top: 'txdfe'
liberty_files: [{", ".join(repr(lib) for lib in libs)}]
mode: replace
reset: {{dsp_rst_n: 0, apb_rst_n: 0}}
reset_cycles: 16
unset_registers: chosen_after_reset
golden_x: {golden_x}
coarse_cells: true
clock: ['dsp_clk', 'apb_clk']
control_rule: off
constants: {{scan_en: 0}}
ignored_cells: ['sg13g2_fill_*', 'sg13g2_decap_*', 'sg13g2_antennanp']
report_json: 'report.json'
budget_wall_s: 900
threads: 8
""" + hints
(folder / "job.yaml").write_text(job)
