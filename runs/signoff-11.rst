signoff-11: whole sign-off of release 2.3's layout, SIGNOFF PASS
================================================================

``signoff run signoff/txdfe.toml --record`` (sign-off command 1.6d) on
release 2.3's layout (run route-12), with the bench of commit 6920fd1 (its
eleven runs, ``rules`` among them) and the configuration and locked limits
unchanged. Every check ran, DRC and LVS included, in 25 minutes beside the
extra-rule DRC run, and the verdict was ``SIGNOFF PASS txdfe: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. The record check
renewed the 16 main figures of ``txdfe`` in ``runs/signoff.csv``.

Excerpts of the report::

  slack setup/func/slow_1p08V_125C   0.39779 ns (at least 0), u_predist.g_tap[1].g_delayed.u_cmul.prod_im[0]$_DFF_P_/Q to u_predist.carry_im$_DFF_P_/D
  slack output_setup/func/slow       1.2802 ns, u_predist.dac_i[12]$_SDFF_PP0_/Q to dac_i[12]
  slack hold/func/fast_1p32V_m40C    0.055916 ns (at least 0), u_predist.g_tap[1].mem_din[3]$_DFFE_PP_/Q to u_predist.g_tap[1].u_lut.u_macro/A_DIN[3]
  slack hold/shift/fast_1p32V_m40C   0.055897 ns, the same path
  slack setup/shift/slow_1p08V_125C  6.2441 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk 0.12118 ns (at most 0.5), mean 1.572; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     118.48 ps (at most 150), 0 of 7871 pins over
  bench                              eleven runs on the RTL, BENCH PASS each
  gatesim                            22 of 22 items passed (eleven runs, synthesized and final netlists, four starts each)
  equiv                              6 of 6 items passed
  rtl                                6,943 of 7,734 next states proved equal to the RTL, 0 differences in 64 random runs
  coverage                           lines 1,826 of 1,843 (99.1%), branches 843 of 860 (98.0%)
  mutants                            29 of 30 caught, control 18 of 20
  ir drop/VDD                        0.069417 % (at most 3), 0.833 mV at _081777_ (1926.28, 794.199)
  ir drop/VSS                        0.047667 % (at most 3)
  lvs                                compared 358,310 instances, 58,260 nets and 200 ports; 0 opens, 0 shorts
  size cells                         48,985 cells (at most 93,000), buffers and ties aside
  figures: synth_cells=50322 setup_slack_ns=0.39779 hold_slack_ns=0.055897 power_mw=34.072 wire_length_um=3.0476e+06

Against release 2.2 (signoff-10): register-to-register setup +0.398
against +0.563 ns, now on predistorter tap 1's complex multiplier into the
tap sum's carry register (release 2.2's worst path, the energy detector's
phase accumulator, has more); DAC output +1.280 against +1.211 ns; hold
+0.056 against +0.050 ns, the timing ECO stage's margin; mean dsp_clk
arrival 1.572 against 1.618 ns, port registers within 121 ps of it against
91; 50,322 synthesized cells against 50,553. The bench's eleventh run,
``rules``, adds the five single-rule runs; coverage rose from 1,816 to
1,826 lines and from 840 to 843 branches, and the mutant verdicts are
signoff-10's.

Not checked here: the kit's extra-rule DRC decks (run drc-08) and density,
as in every sign-off of this block.
