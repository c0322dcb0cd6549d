power-06: the three states and the state rules on route-06
==========================================================

``make own-checks`` ran the power script on the routed layout of run route-06
(flow of commit b1f06f9, RTL of commit 2ac026b) with the typical parasitics
that sign-off extracted in run signoff-04. The bench runs and their windows
are those of power-05, and the script now also judges the specification's
power-state rules on each run's trace (commit dbb067d).

=========================  ================  ================  =======
State                      power-05          power-06          Target
=========================  ================  ================  =======
full load (workload)       35.29 mW          36.23 mW          -
carrier held (cw)          13.76 mW, 39.0%   14.30 mW, 39.5%   <= 55%
carrier off, listening     5.11 mW, 14.5%    5.29 mW, 14.6%    <= 15%
clock-gating share         98.9%             98.9%             >= 85%
power-state rules          (not checked)     every rule met    -
=========================  ================  ================  =======

Excerpt of ``build/txdfe/power/summary.txt``::

  full load (MOD)         workload  160942 to 296266 bench  36.230  0.641  100.0%       -  -
  carrier held (CW)       cw        236122 to 257924 bench  14.304  0.000   39.5%  <= 55%  pass
  carrier off, listening  listen     99539 to 164539 bench   5.289  0.000   14.6%  <= 15%  pass
  Clock-gating share: 7641 of 7729 flip-flops behind 448 clock gates, 98.9% (target at least 85%): pass
  u_predist.g_tap[0].u_lut.u_macro/A_MEN   active 4160 31274.9   idle 0 0.0   idle 0 0.0
  u_energy.u_run_gate.u_cell/GCLK          idle 0 0.0            idle 0 0.0   every 17290 32500.3
  Rules: pass
  RESULT PASS

Every state draws a little more than on route-04. Summed from the
per-instance reports, the clock buffers draw 6.02 mW at full load, 2.43 mW in
CW and 1.11 mW while listening, against about 1.0 mW in power-05's listening
run (0.79 mW ahead of the gates and 0.21 mW behind them). The placement of
route-05 spreads the cells evenly over the core, so the tree has more cells
(1,443 against 1,396 for dsp_clk) and 187 mm of wire at the tree stage. The
652 hold buffers draw 0.10 mW while listening, most of it in front of the ADC
input registers, which run in every state. Listening passes with 0.4 points
in hand. As before, the estimate leaves out glitch power (zero-delay
activity) and takes the SRAMs from their Liberty views alone. Sign-off's own
power check read 35.06 mW for the workload (run signoff-04).

In the rule table, the LUT macros are accessed only at full load (4,160
accesses in 18,000 cycles, reads skipped while the index repeats), the edge
table only on the encoder's edges, and the capture buffer in none of the
three windows, since no bench run arms a capture inside them. The energy
detector's gates run only while listening, and the baseband chain, the
mixer and the predistorter taps are shut in CW and while listening.
