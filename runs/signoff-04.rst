signoff-04: whole sign-off at the frozen outline, SIGNOFF PASS
==============================================================

``signoff run signoff/txdfe.toml --record`` (sign-off command 1.6d) on the
routed layout of run route-06 (flow of commit b1f06f9, RTL of commit 2ac026b),
with the locked limits that now hold the outline goal and an empty
``tb/pending``. Every check ran, DRC included, in 17 minutes on this machine,
and the verdict was ``SIGNOFF PASS txdfe: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. The record check wrote the run's 16 main
figures to ``runs/signoff.csv``, which later runs are held to. As before,
``[decks] extra_rules = false`` leaves the kit's extra-rule decks out (run
drc-02 ran them apart on the same GDS), and density rules are not checked,
since no metal fill is drawn in the block.

Excerpts of the report::

  goals die_area_um2                 2.4027e+06 (at most 2.403e+06)
  slack setup/func/slow_1p08V_125C   0.66695 ns (at least 0), u_predist.mode_line[3] to u_predist.g_tap[0].g_lead.u_cmul.re_q_high[22]
  slack output_setup/func/slow       0.93408 ns, u_predist.dac_i[9] to dac_i[9]
  slack hold/func/fast_1p32V_m40C    0.094456 ns (at least 0), u_capture.mem_addr[1] to u_capture.u_cap_ram.u_macro/A_ADDR[1]
  slack output_hold/func/fast        0.15399 ns, u_apb_bridge.pslverr to apb_pslverr
  slack setup/shift/slow_1p08V_125C  5.9403 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk 0.11997 ns (at most 0.5), mean 1.708; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     115.84 ps (at most 150), 0 of 7729 pins over
  power total                        35.06 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir drop/VDD, drop/VSS              0.055917 %, 0.053667 % (at most 3)
  lvs top/txdfe                      compared 359924 instances, 58032 nets and 200 ports
  drc                                3 of 3 items passed (main deck; extra rules not run)
  coverage                           lines 98.9 %, branches 97.7 %
  mutants                            29 of 30 (all), 17 of 20 (control) caught
  figures: clock_latency_ns 1.708, clock_skew_ns 0.214, port_skew_ns 0.126,
           utilisation_pct 51.8, placed_cells 57773, wire_length_um 3.016e6

==========================================  ==============  ==============
Figure                                      signoff-03      signoff-04
==========================================  ==============  ==============
layout                                      route-04        route-06
die area (um2)                              2,422,480       2,402,650
setup, func, slow (ns)                      +0.663          +0.667
hold, fast (ns)                             +0.140          +0.094
setup, shift, slow (ns)                     +5.897          +5.940
DAC output setup (ns)                       +1.074          +0.934
mean dsp_clk arrival, slow (ns)             1.597           1.708
port registers from the mean (ns)           0.102           0.120
clock slew at registers, typical (ps)       118             116
power, workload, typical (mW)               34.13           35.06
IR drop VDD, VSS (%)                        0.075, 0.056    0.056, 0.054
placed cells, fill aside                    58,204          57,773
utilization                                 51.4%           51.8%
==========================================  ==============  ==============

The hold bar moved from +0.140 to +0.094 ns because the last hold repair now
keeps a margin of 0.05 ns on extracted wires (run route-06); the worst path
is an SRAM address pin of the capture buffer, as the repair was told to leave
it. Power rose by 0.93 mW with the 9% longer wire of the evenly spread
placement (route-05), and the IR drop fell with the wider TopMetal1 straps.

The notes that the command printed are those of signoff-03: the rtl check
rests on 20,000 random cycles for 801 of 23,999 compare points (energy filter
and hold registers); LVS and DRC take the kit's SRAMs as black boxes; IR uses
ideal supplies at the block's TopMetal1 pins; power leaves out glitches.

The mutant survivors are those of signoff-03. In the draw of all modules, LUT
0's A_MEN stuck at 1 (``rtl/sram_256x32.sv:12``) changes nothing at the ports;
the power script's state rules catch that change on a netlist (see the
verification document, section Power-state rules). In the control draw, three
survive: ``dsp_down`` of the APB bridge stuck at 1, ``edge_running`` of the
encoder stuck at 1 and the held-clear condition of the predistorter stuck at
1.

The project's own checks (``make own-checks``) on the same layout passed:
scan shift through all eight chains (7 x 1,091 to 1,092 dsp_clk flops, 88
apb_clk flops), reset from an unknown state (control outputs known from the
third dsp_clk edge), latencies on the routed netlist (mixer to DAC 7 cycles,
L_CMD 1,287, frame end 1,223), utilization 51.8%, the hold-buffer table of
run route-06, and the power states and state rules of run power-06.
