signoff-13: whole sign-off of release 2.4's layout, SIGNOFF PASS
================================================================

``signoff run signoff/txdfe.toml --record`` (sign-off command 1.6d) on
release 2.4's layout (run route-13, commit afdb0ff: revision 4's RTL and the
ECO stage's four DAC scan buffers), with the bench of commit f34f1de (its
eleven runs, ``rules`` with ``hop_commit`` among them) and the
configuration and locked limits unchanged. Every check ran, DRC and LVS
included, in about 25 minutes beside ``make views``, and the verdict was
``SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. The record check renewed the main figures of ``txdfe`` in
``runs/signoff.csv`` (commit bb58726).

Excerpts of the report::

  slack setup/func/slow_1p08V_125C   0.66882 ns (at least 0), u_predist.g_tap[0].read_data[5]$_DFFE_PP_/Q to u_predist.g_tap[0].g_lead.u_cmul.im_q_high[22]$_DFF_P_/D
  slack output_setup/func/slow       1.1844 ns (at least 0), u_predist.dac_i[12]$_SDFF_PP0_/Q to dac_i[12]
  slack hold/func/fast_1p32V_m40C    0.053524 ns (at least 0), u_predist.g_tap[1].mem_din[5]$_DFFE_PP_/Q to u_predist.g_tap[1].u_lut.u_macro/A_DIN[5]
  slack hold/shift/fast_1p32V_m40C   0.053524 ns, the same path
  slack output_hold/func/fast        0.12484 ns (at least 0), u_apb_bridge.pslverr$_DFFE_PN0P_/Q to apb_pslverr
  slack setup/shift/slow_1p08V_125C  6.2671 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk 0.11552 ns (at most 0.5), u_encoder.underrun$_SDFF_PP0_/CLK at 1.497, mean 1.612; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     118.9 ps (at most 150), u_predist.dac_i[4]$_SDFF_PP0_/CLK; 0 of 7871 pins over
  bench                              eleven runs on the RTL, BENCH PASS each
  gatesim                            22 of 22 items passed (eleven runs, synthesized and final netlists, four starts each)
  equiv                              6 of 6 items passed (7,734 of 7,734 registers' next states)
  rtl                                6,937 of 7,734 next states proved equal to the RTL, 0 differences in 64 random runs
  coverage                           lines 1,832 of 1,847 (99.2%), branches 845 of 861 (98.1%)
  mutants                            29 of 30 caught, control 18 of 20
  ir drop/VDD                        0.070583 % (at most 3), 0.847 mV at output8409 (1939.17, 756.167)
  ir drop/VSS                        0.052167 % (at most 3)
  lvs                                compared 357,035 instances, 58,962 nets and 200 ports; 0 opens, 0 shorts
  size cells                         49,110 cells (at most 93,000), buffers and ties aside
  figures: synth_cells=50454 setup_slack_ns=0.668818 hold_slack_ns=0.053524 power_mw=34.5168 wire_length_um=3.10109e+06

Against release 2.3 (signoff-11): register-to-register setup +0.669
against +0.398 ns, now on predistorter tap 0's complex multiplier; DAC
output +1.184 against +1.280 ns, 16 ps under the aim of +1.2 ns (its worst
port has a port hold cell, and its register's clock arrives 67 ps after the
mean, run route-13); hold +0.054 against +0.056 ns, the timing ECO stage's
margin; mean dsp_clk arrival 1.612 against 1.572 ns, port registers within
116 ps of it against 121; 50,454 synthesized cells against 50,322. The
bench's ``rules`` run now holds six single-rule runs; coverage rose from
1,826 to 1,832 lines and from 843 to 845 branches (which points were
newly hit was not read), and the mutant verdicts are signoff-11's (the
same three survivors). Against signoff-12, on the same layout before the four scan
buffers, every figure is the same but the DAC output (+1.052 there) and
the wire, power and cell area, which moved in the fourth or fifth digit.

Not checked here: the kit's extra-rule DRC decks (run drc-09) and density,
as in every sign-off of this block.
