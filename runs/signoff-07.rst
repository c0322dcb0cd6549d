signoff-07: whole sign-off of revision 2's baseline layout, SIGNOFF PASS
========================================================================

``signoff run signoff/txdfe.toml --record`` (sign-off command 1.6d) on the
layout of run route-08: revision 2's sources (commit 8e14a64), the flow of
6241695, the configuration and locked limits of release 1.1 unchanged.
Every check ran, DRC and LVS included, in about 14 minutes, and the verdict
was ``SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. The record check renewed the 16 main figures of
``txdfe`` in ``runs/signoff.csv``; the rows of ``txdfe_eco1`` stay there as
release 1.2's history.

Excerpts of the report::

  slack setup/func/slow_1p08V_125C   0.74501 ns (at least 0), u_predist.u_fold.step[3] to u_predist.u_fold.prod_im[24]
  slack output_setup/func/slow       1.2031 ns, u_predist.dac_i[6] to dac_i[6]
  slack hold/func/fast_1p32V_m40C    0.067274 ns (at least 0), u_predist.g_tap[1].mem_din[16] to u_lut.u_macro/A_DIN[16]
  slack setup/shift/slow_1p08V_125C  5.9102 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk 0.072028 ns (at most 0.5), mean 1.783; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     122.87 ps (at most 150), 0 of 7870 pins over
  bench                              ten runs on the RTL, 84 s with the build
  gatesim                            20 of 20 items passed (ten runs, synthesized and final netlists, four starts each)
  equiv                              6 of 6 items passed
  rtl                                7 of 7 items passed; 826 of 24002 compare points rest on 20000 random cycles
  coverage                           lines 98.909 % (1813 of 1833), branches 97.669 % (838 of 858)
  mutants                            29 of 30 (all), 18 of 20 (control, 1 proved equivalent, 1 set aside) caught
  power total                        34.87 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir drop/VDD, drop/VSS              0.062667 %, 0.05525 % (at most 3)
  lvs top/txdfe                      compared 356532 instances, 58835 nets and 200 ports
  drc                                3 of 3 items passed (main deck)

==============================  ===================  ===================
Figure                          signoff-05 (1.1)     signoff-07 (r2)
==============================  ===================  ===================
setup, func, slow (ns)          +0.757               +0.745
hold, fast (ns)                 +0.065               +0.067
setup, shift, slow (ns)         +6.059               +5.910
power, workload (mW)            35.00                34.87
cell area (um2)                 986,995              983,416
signal wire (m)                 3.04                 3.01
synthesized cells               50,937               51,001
==============================  ===================  ===================

The structure check passes with the eight open tie outputs of the metal
revision, whose nets have a driver and no load. The equivalence and rtl
checks take the tie cells as constants. The mutant draw on the new RTL left
the same survivors as release 1.0's draw, all outside the LBT_LAST and ID
logic: number 25 of all (A_MEN of LUT 0 stuck at 1), and 94 and 95 of the
control draw (the encoder's held level, the held-gain flag of LUT 0); the
verification document gives the argument for each.

Not run here: the kit's extra-rule DRC decks (``make drc-extra``, two hours
a deck on one core), which the configuration leaves out at this size.
