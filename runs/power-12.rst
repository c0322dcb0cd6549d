power-12: release 2.2's three power states
==========================================

``make power`` on release 2.2's routed layout (run route-11), with the
parasitics of its sign-off (run signoff-10) and the locked bench of
8ddf211: the three power runs with zero delay and with the typical SDF of
the routed netlist, then ``scripts/power_breakdown.py``. Every timed run
ended in ``BENCH PASS``, every flop output toggled as often as with zero
delay in every state, every power-state rule held, and no run had a timing
check violation after the first reset outside the synchronizers' first
stages. The same figures came from candidate R2's own run on the same DEF
(runs port-01, tree-03). Release 2.1's rows are from this run's rebuild of
its layout, which gave run power-11's figures to the microwatt.

Timed mW, ratios of full load:

=====================  =========  ==============  =============  ===========  =================  ================
Routed layout          Full load  CW              Listening      Gated trees  Clock gates cells  Clock, hold rows
=====================  =========  ==============  =============  ===========  =================  ================
step 1 (power-11)      49.871     21.582 (43.3%)  7.425 (14.9%)  5.024        -                  5.987
release 2.1            49.647     21.169 (42.6%)  6.544 (13.2%)  5.161        1.068              6.024
release 2.2            49.051     21.662 (44.2%)  6.691 (13.6%)  5.327        0.728              6.183
=====================  =========  ==============  =============  ===========  =================  ================

The clock and hold rows are the dsp_clk tree ahead of the gates (0.848
mW), the gated trees and the hold cells (0.008 mW) at full load. The
clock-gating share is 98.9% (7,781 of 7,870 flops behind 370 gates, 554 in
release 2.1).

Against release 2.1, full load falls by 0.596 mW: the mask filter's gated
trees by 0.317 and its gate cells by 0.265 (run tree-03), and the
predistorter's and NCO's logic by 0.21 and 0.18. The largest rise is the
NCO's gated trees, 1.539 against 1.005 mW (+0.534): on this placement the
tree builder built the ten CORDIC stages' subtrees of buf_8, where the same
netlist on release 2.1's flow got buf_2 (run tree-03). That rise also sets
CW, 0.493 mW above release 2.1's, since the NCO runs in CW.

Against the targets: full load is 0.820 mW below step 1's 49.871 mW, CW
44.2% is inside the specification's 55%, and listening 13.6% is inside its
15%. Two of the plan's bars are missed on this layout:

* Clock network and hold cells 6.183 mW against step 1's 5.987 mW, 0.196
  mW over. The mask filter's trees now draw 0.924 mW, 0.137 mW below step
  1's 1.061; the miss is the NCO's trees (1.539 against step 1's 1.060 mW).
  On the fix's own layout (release 2.1's flow) the rows were 5.829 mW, and
  the NCO's trees have drawn 1.005 to 1.539 mW on four layouts of one
  netlist.
* Listening 13.6% (6.691 mW) against the aim of 13.5% (0.067 mW over at this
  full load). Listening rose 0.147 mW against release 2.1: the ADC
  registers, now at their pins, drive the ADC bus 1,000 um west to the
  energy detector in every cycle (their flops +0.065 mW, the ADC hold cells
  -0.028), and the detector's logic and tree drew 0.092 mW more on this
  placement. Full load fell by 0.596 mW, which alone would raise the ratio
  from 13.2% to 13.3%.

Not run: the ADC bus's wire power apart from its flops' rows; the power of
the NCO's trees with buf_8 left out of the tree builder's cells.
