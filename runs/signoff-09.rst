signoff-09: whole sign-off of release 2.1's layout, SIGNOFF PASS
================================================================

``signoff run signoff/txdfe.toml --record`` (sign-off command 1.6d) on
release 2.1's layout (run route-10), built from commit c5f10a0 and equal
byte for byte to the candidate's final DEF, with the locked bench and
vectors of 8ddf211 and the configuration and locked limits unchanged. Every
check ran, DRC and LVS included, in 18 minutes beside other runs, and the
verdict was ``SIGNOFF PASS txdfe: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. The record check renewed the 16 main
figures of ``txdfe`` in ``runs/signoff.csv`` (commit 0484216).

The same command ran first on the fallback's first layout (commit a8dd86f),
with ``SIGNOFF PASS`` and setup +0.598 ns, DAC output +1.373 ns, hold +0.052
ns, mean dsp_clk arrival 1.665 ns; that layout was not released (run
power-11), and its record line was not committed.

Excerpts of the report::

  slack setup/func/slow_1p08V_125C   0.59656 ns (at least 0), u_predist.g_tap[0].read_data[1] to u_predist.g_tap[0].g_lead.u_cmul.im_q_low[23]
  slack output_setup/func/slow       0.84417 ns, u_predist.dac_i[9] to dac_i[9]
  slack hold/func/fast_1p32V_m40C    0.053405 ns (at least 0), u_predist.g_tap[1].mem_din[7] to u_lut.u_macro/A_DIN[7]
  slack setup/shift/slow_1p08V_125C  6.2776 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk 0.10106 ns (at most 0.5), mean 1.713; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     118.21 ps (at most 150), 0 of 7870 pins over
  bench                              ten runs on the RTL, BENCH PASS each
  gatesim                            20 of 20 items passed (ten runs, synthesized and final netlists, four starts each)
  equiv                              6 of 6 items passed
  rtl                                7 of 7 items passed; 6,929 of 7,733 next states proved equal to the RTL,
                                     0 differences in 64 random runs of 20000 cycles (release 2.0: 6,970 of 7,734)
  coverage                           lines 98.911 % (1816 of 1836), branches 97.674 % (840 of 860)
  mutants                            29 of 30 (all), 18 of 20 (control, 1 proved equivalent, 1 set aside) caught
  power total                        34.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir drop/VDD, drop/VSS              0.05475 %, 0.056083 % (at most 3)
  lvs top/txdfe                      compared 356624 instances, 59124 nets and 200 ports
  drc                                3 of 3 items passed (main deck, 590 rules)

====================================  ===============  ================  ================
Figure                                signoff-07 (r2)  signoff-08 (2.0)  signoff-09 (2.1)
====================================  ===============  ================  ================
setup, func, slow (ns)                +0.617           +0.442            +0.597
hold, fast (ns)                       +0.062           +0.052            +0.053
setup, shift, slow (ns)               +5.910           +5.957            +6.278
DAC output setup, slow (ns)           +1.204           +0.212            +0.844
dsp_clk mean arrival, slow (ns)       1.579            2.105             1.713
port registers against the mean (ns)  0.082            0.128             0.101
clock slew at registers, typ (ps)     115.93           117.66            118.21
power, workload, zero-delay (mW)      34.76            35.67             34.82
cell area (um2)                       984,631          990,305           984,992
signal wire (m)                       3.00             3.07              3.02
synthesized cells                     51,001           50,795            50,818
====================================  ===============  ================  ================

Without the region gate the mean dsp_clk arrival is 1.713 ns at the slow
corner (1.078 typical, 0.711 fast). The DAC output, which counts from the
clock at the pin, has +0.844 ns; its registers sit some 530 um from the
pins on this placement (run dac-01). The worst setup is again a
predistorter path from LUT read data into its complex multiplier, +0.597
ns, and the worst hold a LUT 1 input, +0.053 ns. The mutant draw left the
same three survivors as signoff-07 and -08 (25 of all, 94 and 95 of the
control draw).

Sign-off's power figure is on zero-delay activity of the workload run, as
its note says; the timed figures are run power-11's.

Not run here: the kit's extra-rule DRC decks (``make drc-extra``), which
the configuration leaves out at this size; they ran on this layout's GDS in
run drc-06.
