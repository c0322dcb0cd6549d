tree-01: the clock tree by power state, judged on timed activity of clock-tree layouts
======================================================================================

Each candidate of the listening-power recovery was built through the clock
tree stage and run by ``make power-cts``: the bench's three power runs on
the clock-tree layout's netlist with a typical SDF from wires estimated on
the placement, beside the same runs with zero delay, then
``scripts/power_breakdown.py``. These figures compare layouts of one stage;
the routed ones (run power-10) are the release's. Every timed run passed its
bench checks, with timing-check violations only at the synchronizers' first
stages. The flow was that of commits 12ea024 to ce76362 (sign-off's cell
Liberty in every stage, the pins from the table, the inputs' hold repaired
for the hand-off constraints) except for the first row.

======================================  ==========  =========  ==========  =======  =======
Clock-tree layout                        Full load   CW         Listening   CW       Listen
                                         (mW)        (mW)       (mW)        ratio    ratio
======================================  ==========  =========  ==========  =======  =======
step 1 (route-08's, kit Liberty)        48.854      21.092     7.063       43.2%    14.5%
revision 2 flow, step 1's RTL (C1)      48.724      20.898     7.155       42.9%    14.7%
region gate where the placer put it     49.205      21.076     6.590       42.8%    13.4%
region gate beside the dsp_clk pin      48.961      20.939     6.625       42.8%    13.5%
detector changes dccd9ed, e523631       49.424      21.130     6.636       42.8%    13.4%
both, all four detector changes         49.482      21.428     5.952       43.3%    12.0%
all four detector changes, no gate      48.798      20.872     6.352       42.8%    13.0%
======================================  ==========  =========  ==========  =======  =======

The region gate u_tx_gate (run region-01) holds the transmit units'
whole tree. Where the placer left it, mid-die at (940, 620) um, the wire
from the east-edge pin to it ran in every state and its trunk started there.
Fixed beside the pin at (1932, 658) um it cut full load by 0.24 mW and CW by
0.14 mW for 0.035 mW more listening, so the gate stays there (the place
stage's ``region_gate.tcl``, FLW-0623). The tree of that layout by branch
(timed mW, the breakdown's rows)::

  C1:          dsp_clk ahead of the unit gates  63 cells  0.569 in every state
  gate at pin: listening branch                 59 cells  0.397 in every state
               below the region gate            49 cells  0.278 at full load and CW, 0 listening

So listening lost 0.17 mW of tree, and full load and CW gained 0.106 mW,
as the review of the plan foresaw (J3). The listening branch keeps about
60 buffers because it is balanced against the transmit units, whose
insertion rose by the gate (the tree reports 1.87 to 2.13 ns at the slow
corner on estimated wires, against 1.69 to 2.00 ns with the gate mid-die);
the detector, scheduler and register file are spread over 66 to 1,208 um
east-west, so the branch spans most of the die. The encoder's five phase
flops sit at 594 to 634 um, between the scheduler and the detector, and
take one leaf of that branch. Moved east beside the scheduler, their
decode, which only the encoder's own registers read, would cross some 500
um to the encoder every cycle in every state, where the branch reaches them
with one leaf buffer; so they stay where the placer puts them (J2). This
costing is by reasoning from the placement, not from a second layout.

Full load moved by as much between layouts whose transmit logic is the
same: the detector changes alone, which draw 0.06 mW at full load, read
0.70 mW above C1, all of it in the NCO's and predistorter's logic and flops
(glitches of the NCO logic 9.35 against 9.70 mW). A change of the
detector's RTL moves synthesis and so the whole placement, and the
transmit datapaths' glitch power follows the placement by some 0.5 mW. So a
single layout cannot tell a tree's full-load cost from that spread; the
breakdown's tree rows can, and they give +0.10 to +0.19 mW.

The combination is the release's RTL: listening falls by 1.20 mW against C1
on this stage, CW stays at 43%, and full load reads 0.76 mW above C1, of
which the tree's rows give 0.19 mW (listening branch 0.348, region 0.413 mW).

The last row was run after the release's layout was signed off, on
commit 8949463 (the four detector changes without the region gate) with
the channel filter's padding added: against the release's RTL on the same
stage, the tree by power state saves 0.40 mW of listening and costs 0.68
mW at full load and 0.56 mW in CW, and without it full load reads 0.056
mW below step 1's clock-tree layout while listening stays at 13.0%. By the
plan's rule that keeps a change only if full load does not rise, this row
is the better candidate. Its routed layout was not finished: the one try,
on the same commit and settings, stopped at the global-route gate with one
Metal2 edge over at 1,758 um east, 851 um north.

What was not checked: every layout was judged on one run of each state (the
figures repeat exactly at a fixed layout, but not across layouts, above).
The first row is step 1's clock-tree layout, built with the kit's
Liberty; its SDF, like the others', was written with sign-off's.
