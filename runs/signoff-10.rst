signoff-10: whole sign-off of release 2.2's layout, SIGNOFF PASS
================================================================

``signoff run signoff/txdfe.toml --record`` (sign-off command 1.6d) on
release 2.2's layout (run route-11), built from commit 14c1a5d and equal
byte for byte to candidate R2's final DEF (runs port-01, tree-03), with the
locked bench and vectors of 8ddf211 and the configuration and locked limits
unchanged. Every check ran, DRC and LVS included, in 13 minutes beside
other runs, and the verdict was ``SIGNOFF PASS txdfe: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. The record check
renewed the 16 main figures of ``txdfe`` in ``runs/signoff.csv`` (commit
7579b1b).

Excerpts of the report::

  slack setup/func/slow_1p08V_125C   0.56341 ns (at least 0), u_energy.u_phasor.increment[1] to u_energy.u_phasor.phase[29]
  slack output_setup/func/slow       1.2109 ns, u_predist.dac_i[2] to dac_i[2]
  slack hold/func/fast_1p32V_m40C    0.050437 ns (at least 0), u_capture.mem_addr[6] to u_capture.u_cap_ram.u_macro/A_ADDR[6]
  slack hold/shift/fast_1p32V_m40C   0.050432 ns, the same path
  slack setup/shift/slow_1p08V_125C  6.2755 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk 0.090998 ns (at most 0.5), mean 1.618; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     119.08 ps (at most 150), 0 of 7870 pins over
  bench                              ten runs on the RTL, BENCH PASS each
  gatesim                            20 of 20 items passed (ten runs, synthesized and final netlists, four starts each)
  equiv                              6 of 6 items passed
  rtl                                6,938 of 7,733 next states proved equal to the RTL, 0 differences in 64 random runs
  coverage                           lines 1,816 of 1,836, branches 840 of 860
  mutants                            29 of 30 caught, control 18 of 20
  ir drop/VDD                        0.095833 % (at most 3), at output8393 (1939.2, 725.6)
  lvs                                compared 356,814 instances, 58,563 nets and 200 ports; 0 opens, 0 shorts
  size cells                         49,223 cells (at most 93,000), buffers and ties aside
  figures: synth_cells=50553 setup_slack_ns=0.56341 hold_slack_ns=0.050432 power_mw=34.96 wire_length_um=3.1302e+06

Against release 2.1 (signoff-09): register-to-register setup +0.563 against
+0.597 ns, now on the energy detector's phase accumulator (release 2.1's
worst path, predistorter tap 0's read data into its multiplier, has more);
DAC output +1.211 against +0.844 ns; hold +0.050 against +0.053 ns, the
timing ECO stage's margin; mean dsp_clk arrival 1.618 against 1.713 ns, port
registers within 91 ps of it against 101; 50,553 synthesized cells against
50,818, since the inferred clock gates went from 453 to 269. The worst VDD
drop sits at a DAC port buffer, now at the east edge, at 0.096% against
0.055%. The bench's three mutant survivors are the same as signoff-09's.

Not checked here: the kit's extra-rule DRC decks (run drc-07) and density,
as in every sign-off of this block.
