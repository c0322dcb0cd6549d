signoff-08: whole sign-off of release 2.0's layout, SIGNOFF PASS
================================================================

``signoff run signoff/txdfe.toml --record`` (sign-off command 1.6d) on the
layout of run route-09, sources and flow of commit c53c73e, the locked
bench and vectors of 8ddf211, the configuration and locked limits
unchanged. Every check ran, DRC and LVS included, in 17 minutes, and the
verdict was ``SIGNOFF PASS txdfe: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. The record check renewed the 16 main
figures of ``txdfe`` in ``runs/signoff.csv`` (commit 1cea5f2).

A first start of this run stopped when the disk filled during the power,
IR, gatesim and mutant checks (``Error 1`` from the simulator's compiler
and a traceback in the mutant check); space was freed and the run was
started again from the beginning with nothing changed.

Excerpts of the report::

  slack setup/func/slow_1p08V_125C   0.44181 ns (at least 0), u_dsp_reset.u_sync.q to u_adc_port.adc_q[8]
  slack output_setup/func/slow       0.21206 ns, u_predist.dac_i[3] to dac_i[3]
  slack hold/func/fast_1p32V_m40C    0.052183 ns (at least 0), u_predist.g_tap[1].mem_din[27] to u_lut.u_macro/A_DIN[27]
  slack setup/shift/slow_1p08V_125C  5.9573 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk 0.12789 ns (at most 0.5), mean 2.105; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     117.66 ps (at most 150), 0 of 7870 pins over
  bench                              ten runs on the RTL, BENCH PASS each
  gatesim                            20 of 20 items passed (ten runs, synthesized and final netlists, four starts each)
  equiv                              6 of 6 items passed
  rtl                                7 of 7 items passed; 0 differences in 64 random runs of 20000 cycles
  coverage                           lines 98.911 % (1816 of 1836), branches 97.674 % (840 of 860)
  mutants                            29 of 30 (all), 18 of 20 (control, 1 proved equivalent, 1 set aside) caught
  power total                        35.67 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir drop/VDD, drop/VSS              0.067333 %, 0.053 % (at most 3)
  lvs top/txdfe                      compared 355025 instances, 59387 nets and 200 ports
  drc                                3 of 3 items passed (main deck, 590 rules)

====================================  ===============  =================
Figure                                signoff-07 (r2)  signoff-08 (2.0)
====================================  ===============  =================
setup, func, slow (ns)                +0.617           +0.442
hold, fast (ns)                       +0.062           +0.052
setup, shift, slow (ns)               +5.910           +5.957
DAC output setup, slow (ns)           +1.204           +0.212
dsp_clk mean arrival, slow (ns)       1.579            2.105
port registers against the mean (ns)  0.082            0.128
clock slew at registers, typ (ps)     115.93           117.66
power, workload, zero-delay (mW)      34.76            35.67
cell area (um2)                       984,631          990,305
signal wire (m)                       3.00             3.07
synthesized cells                     51,001           50,795
====================================  ===============  =================

The worst setup of the block is now the DAC output: the region gate adds
its delay and the trunk behind it to every transmit register's clock, so
the DAC register launches 0.53 ns later against a budget that counts from
the clock at the pin. The worst register-to-register setup moved to the
ADC port's reset path, +0.442 ns. The bench and the gate-level runs on the
final netlist include the table loads and coefficient writes in OFF, every
reset and the run-flop flushes of the locked bench, all passing below the
region gate. The mutant draw left the same three survivors as signoff-07
(25 of all, 94 and 95 of the control draw), none in the energy detector or
the clock requests.

Sign-off's power figure is on zero-delay activity of the workload run, as
its note says; the timed figures are run power-10's.

Not run here: the kit's extra-rule DRC decks (``make drc-extra``), which
the configuration leaves out at this size; they ran on this GDS in run
drc-05.
