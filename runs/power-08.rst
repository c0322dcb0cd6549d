power-08: the three states, the state rules and the own checks on change eco1
=============================================================================

``make eco1-own-checks`` ran on the layout of change eco1 (run eco1-01,
commit 9b67ef1), with the typical parasitics that sign-off extracted in run
signoff-06 and the change's patched bench, and passed. The power script ran
with ``--opened-spare-gates spare_g23``: the GCLK of that group's spare gate,
which the change opened, has a row of its own that is reported and not
judged, and the state rule holds the other 27 spare gates idle in all three
states.

=========================  ================  ================  =======
State                      power-07 (1.1)    power-08 (1.2)    Target
=========================  ================  ================  =======
full load (workload)       36.17 mW          36.17 mW          -
carrier held (cw)          14.23 mW, 39.3%   14.23 mW, 39.3%   <= 55%
carrier off, listening     5.25 mW, 14.5%    5.25 mW, 14.5%    <= 15%
clock-gating share         98.9%             98.9%             >= 85%
spare cells (full/cw/lis)  0.057/0.037/      0.057/0.037/      -
                           0.011 mW          0.011 mW
power-state rules          every rule met    every rule met    -
=========================  ================  ================  =======

Excerpt of ``build/eco1/power/summary.txt``::

  full load (MOD)         workload        160942 to 296266 bench    36.174     0.641  100.0%        -  -
  carrier held (CW)       cw              236122 to 257924 bench    14.226     0.000   39.3%   <= 55%  pass
  carrier off, listening  listen           99539 to 164539 bench     5.249     0.000   14.5%   <= 15%  pass
  spare cells                    0.057     0.037     0.011
  Clock-gating share: 7781 of 7869 flip-flops behind 476 clock gates, 98.9% (target at least 85%): pass
  spare_g23_clock_gate/GCLK                                 free        0        0.0            free        0        0.0            free        0        0.0
  Rules: pass
  RESULT PASS

The opened gate saw no edge in any of the three windows: its source, the
scheduler's pulse gate, passes edges only around listen starts and ends,
hops, retunes and resets, and the steady windows of the three states hold
none of them. So the change costs no measurable power in these states
(listening 5.249 mW against 5.248 mW), and listening keeps its 0.5 points in
hand. Each listen, hop or reset costs a few clock edges of the group's five
flops. As before, the estimate leaves out glitch power and takes the SRAMs
from their Liberty views; sign-off's own power check read 35.00 mW for the
workload (run signoff-06).

The rest of the own checks on the change's final netlist:

::

  scan shift: every chain passes; FIGURE scan_flops 7869, FIGURE spare_flops 140
  reset from X: FIGURE dsp_outputs_known_from_edge 3, FIGURE apb_outputs_known_from_edge 0
  FIGURE mixer_to_dac_cycles 7
  FIGURE l_cmd_cycles 1287.0
  FIGURE frame_end_cycles 1223
  FIGURE utilization 52.6

The scan shift through ``spare_g23_flop0`` shows that the flop used for
LBT_LAST still shifts in its chain with its reset pin tied inactive (review
finding G1). The hold-buffer table was not run on this layout: the change
adds no cell, so its counts are release 1.1's (run power-07).

The new option was seen to fail on a bad input: naming a group that is not
in the netlist stops the rules with ``state_rules: opened spare clock gates:
no instance spare_g99_clock_gate in build/eco1/7_eco1.v`` (exit 2). The
rule that holds the other spare gates idle is the one that failed on a
netlist with a spare gate's enable tied high in run power-07.
