signoff-07: whole sign-off of revision 2's baseline layout, SIGNOFF PASS
========================================================================

``signoff run signoff/txdfe.toml --record`` (sign-off command 1.6d) on the
layout of run route-08: revision 2's sources, the flow of d5dbcc2 and the
bench of 6ff704e, the configuration and locked limits of release 1.1
unchanged. Every check ran, DRC and LVS included, in 14 minutes, and the
verdict was ``SIGNOFF PASS txdfe: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. The record check renewed the 16 main
figures of ``txdfe`` in ``runs/signoff.csv``; the rows of ``txdfe_eco1``
stay there as release 1.2's history.

Two earlier runs of this record are superseded. The first, on the layout
whose tie group was placed after the first global placement, passed (setup
+0.745 ns, hold +0.067 ns). The second, on the present layout, failed the
design check alone, on a bench that then held a window trace (``fail
bench/writes: 2 places where the bench writes a file``): the bench may not
write files, so the timed runs write their activity from the simulator
instead (run power-09), and that bench never landed. Its other 28 checks
passed with the figures below. Runs with the benches of ff8681b and 1701523
(the listen run's tone tied to the dsp_clk count, then its power window in
the second listen) also passed, with the same figures.

Excerpts of the report::

  slack setup/func/slow_1p08V_125C   0.61712 ns (at least 0), u_predist.g_tap[1].read_data[10] to u_predist.u_fold.prod_re[32]
  slack output_setup/func/slow       1.2038 ns, u_predist.dac_q[9] to dac_q[9]
  slack hold/func/fast_1p32V_m40C    0.061971 ns (at least 0), u_predist.g_tap[1].mem_din[10] to u_lut.u_macro/A_DIN[10]
  slack setup/shift/slow_1p08V_125C  5.9098 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk 0.082124 ns (at most 0.5), mean 1.579; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     115.93 ps (at most 150), 0 of 7870 pins over
  bench                              ten runs on the RTL, 62 s with the build
  gatesim                            20 of 20 items passed (ten runs, synthesized and final netlists, four starts each)
  equiv                              6 of 6 items passed
  rtl                                7 of 7 items passed; 834 of 24002 compare points rest on 20000 random cycles
  coverage                           lines 98.909 % (1813 of 1833), branches 97.669 % (838 of 858)
  mutants                            29 of 30 (all), 18 of 20 (control, 1 proved equivalent, 1 set aside) caught
  power total                        34.76 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir drop/VDD, drop/VSS              0.06025 %, 0.054333 % (at most 3)
  lvs top/txdfe                      compared 356900 instances, 59262 nets and 200 ports
  drc                                3 of 3 items passed (main deck)

====================================  ================  ===============
Figure                                signoff-05 (1.1)  signoff-07 (r2)
====================================  ================  ===============
setup, func, slow (ns)                +0.757            +0.617
hold, fast (ns)                       +0.065            +0.062
setup, shift, slow (ns)               +6.059            +5.910
DAC output setup, slow (ns)           +1.014            +1.204
dsp_clk mean arrival, slow (ns)       1.635             1.579
port registers against the mean (ns)  0.140             0.082
power, workload, zero-delay (mW)      35.00             34.76
cell area (um2)                       986,995           984,631
signal wire (m)                       3.04              3.00
synthesized cells                     50,937            51,001
====================================  ================  ===============

The structure check passes with the eight open tie outputs of the metal
revision, whose nets have a driver and no load. The equivalence and rtl
checks take the tie cells as constants. The mutant draw on the new RTL left
the same survivors as release 1.0's draw, all outside the LBT_LAST and ID
logic: number 25 of all (A_MEN of LUT 0 stuck at 1), and 94 and 95 of the
control draw (the encoder's held level, the held-gain flag of LUT 0); the
verification document gives the argument for each.

Sign-off's power figure is on zero-delay activity, as its note says;
the timed figures are run power-09's.

Not run here: the kit's extra-rule DRC decks (``make drc-extra``, two hours
a deck on one core), which the configuration leaves out at this size.
