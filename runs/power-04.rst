power-04: the three states on the routed netlist with extracted parasitics
===========================================================================

``make own-checks`` ran the power script on the routed layout of run
route-03 (commit 25dd2f9) with the typical-corner parasitics that sign-off
extracted in signoff-02, and the clock tree in place. Activity comes from the
same three bench runs and windows as the placed estimates.

=========================  =================  =================  =======
State                      power-03 (placed)  power-04 (routed)  Target
=========================  =================  =================  =======
full load (workload)       30.57 mW           36.95 mW           -
carrier held (cw)          12.13 mW, 39.7%    14.89 mW, 40.3%    <= 55%
carrier off, listening     4.07 mW, 13.3%     5.75 mW, 15.6%     <= 15%
clock-gating share         98.9%              98.9%              >= 85%
=========================  =================  =================  =======

Listening misses its target by 0.6 points on the routed netlist, and the
script fails. The placed estimate had no clock tree; the routed one does, and
the unnamed cells in LISTEN (the clock tree's buffers among them) grew from
1.66 to 3.37 mW. The tree builder puts its buffers ahead of each unit's clock
gate, so the trunk and the branches down to the gates toggle at the full rate
in every state. The energy detector is 1.45 mW and the ADC port 0.29 mW.

Next steps, not taken in this run: build the tree with each unit's gate near
the root of its branch, as the plan has it, so that a gated unit's buffers
stop with it; and gate the channel filter's history input, which still
follows the CIC output on every cycle (about 0.2 mW in the placed estimate).

The sign-off command's own power check, on the workload alone, read 35.88 mW
for the same layout.
