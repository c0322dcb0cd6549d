signoff-12: sign-off of revision 4's first layout, before the DAC scan buffers
==============================================================================

``signoff run signoff/txdfe.toml --record`` (sign-off command 1.6d) on the
layout built from commit 0f80e9c with release 2.3's flow (run route-13
before the ECO stage's DAC scan buffers), with the bench of commit f34f1de
(eleven runs, ``rules`` holding the new ``hop_commit``). Every check ran,
DRC and LVS included, in about 25 minutes beside ``make check``; the verdict was
``SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``, and the record check renewed the main figures of
``txdfe`` in ``runs/signoff.csv`` (commit 9402758).

Excerpts of the report::

  slack setup/func/slow_1p08V_125C   0.66882 ns (at least 0), u_predist.g_tap[0].read_data[5]$_DFFE_PP_/Q to u_predist.g_tap[0].g_lead.u_cmul.im_q_high[22]$_DFF_P_/D
  slack output_setup/func/slow       1.0519 ns (at least 0), u_predist.dac_i[4]$_SDFF_PP0_/Q to dac_i[4]
  slack hold/func/fast_1p32V_m40C    0.05353 ns (at least 0), u_predist.g_tap[1].mem_din[5]$_DFFE_PP_/Q to u_predist.g_tap[1].u_lut.u_macro/A_DIN[5]
  clocks port_skew/func/slow/dsp_clk 0.11552 ns (at most 0.5), mean 1.612; 0 of 95 port registers over
  lvs                                compared 357,039 instances, 58,958 nets and 200 ports; 0 opens, 0 shorts
  figures: synth_cells=50454 setup_slack_ns=0.668815 hold_slack_ns=0.05353 power_mw=34.5136 wire_length_um=3.10103e+06

The DAC output's +1.052 ns was under the aim of +1.2 ns, and the DAC output
trace showed a scan successor 455 um from ``dac_i[4]``'s register loading
its Q (run route-13). That layout was not released: the ECO stage's DAC
scan buffers came next, and run signoff-13 signed off the result. The
figures that this run wrote into ``runs/signoff.csv`` were replaced by
signoff-13's.
