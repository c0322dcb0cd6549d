power-07: the three states, the state rules and the own checks on route-07
==========================================================================

``make own-checks`` ran on the final layout of run route-07 (flow of commit
c6b5d78, RTL of commit 2ac026b), with the typical parasitics that sign-off
extracted in run signoff-05, and passed. The power script's bench runs and
windows are those of power-06. Its unit table now gives the spare cells a
row of their own, its gating line gives the share without them, and a state
rule holds the GCLK of each of the 28 spare clock gates idle in all three
states.

=========================  ================  ================  =======
State                      power-06 (1.0)    power-07 (1.1)    Target
=========================  ================  ================  =======
full load (workload)       36.23 mW          36.17 mW          -
carrier held (cw)          14.30 mW, 39.5%   14.23 mW, 39.3%   <= 55%
carrier off, listening     5.29 mW, 14.6%    5.25 mW, 14.5%    <= 15%
clock-gating share         98.9%             98.9%             >= 85%
power-state rules          every rule met    every rule met    -
=========================  ================  ================  =======

Excerpt of ``build/txdfe/power/summary.txt``::

  full load (MOD)         workload  160942 to 296266 bench  36.174  0.641  100.0%       -  -
  carrier held (CW)       cw        236122 to 257924 bench  14.226  0.000   39.3%  <= 55%  pass
  carrier off, listening  listen     99539 to 164539 bench   5.248  0.000   14.5%  <= 15%  pass
  spare cells                    0.057     0.037     0.011
  Clock-gating share: 7781 of 7869 flip-flops behind 476 clock gates, 98.9% (target at least 85%): pass
  Of these, spare flip-flops: 140, behind 28 spare clock gates 140; share without the spares 98.9%
  spare_g07_clock_gate/GCLK   idle 0 0.0   idle 0 0.0   idle 0 0.0
  Rules: pass
  RESULT PASS

The spare cells draw 0.057 mW at full load, 0.037 mW in CW and 0.011 mW
while listening, almost all of it in the clock pins of the spare gates whose
unit is clocked: in listening only the four groups on the energy detector's
clock see edges. Their share of the listening figure is 0.2% of the state's
power, or 0.03 points of the ratio. The whole state fell by 0.04 mW against
release 1.0, so listening passes with 0.5 points in hand: the layout
differs throughout (the spare groups are fixed before the timed placement),
and the clock buffers and the cells of the running units move with it. The
spares' 0.011 mW compares with 0.48 to 0.67 mW that 140 spare flops clocked
on the ungated tree would draw at 3.4 to 4.8 uW each (review finding E2). As
before, the estimate leaves out glitch power and takes the SRAMs from their
Liberty views. Sign-off's own power check read 35.00 mW for the workload
(run signoff-05).

The rest of the own checks on the same layout:

::

  scan shift: chains 0 to 6 with 1,111 or 1,112 dsp_clk flops (35, 0, 35, 0, 35, 3 and 32 spares), chain 7 with 88 apb_clk flops, all pass
  FIGURE scan_flops 7869
  FIGURE spare_flops 140
  reset from X: dsp outputs known from the third dsp_clk edge, APB outputs from the first
  FIGURE mixer_to_dac_cycles 7
  FIGURE l_cmd_cycles 1287.0
  FIGURE frame_end_cycles 1223
  FIGURE utilization 52.6
  hold buffers: 713 (CTS 549, global routes 163, ECO 1); 18 with their worst path at a spare flop

The new checks were seen to fail once each. The state rule for the spare
gates failed on a copy of the netlist with ``spare_g07_clock_gate``'s GATE
tied high (``RESULT FAIL: listen: spare_g07_clock_gate/GCLK should be idle
..., 17290 toggles``); that group runs on the energy detector's clock, so
only the listening run sees it. The hold-buffer table failed on a copy of
the ECO stage's log that counts 2 hold buffers where the final layout has
one new (``HOLD FAIL: 1 hold buffers are new in the eco stage's layout, but
... inserted 2``).
