energy-01: the energy detector's listening power by stage, and its glitches
===========================================================================

The energy detector (u_energy) takes 5.43 of the 7.43 mW that the routed
layout of step 1 draws while listening (power-09, timed activity), and 2.29
mW of that are glitches. We broke it down by stage with
``scripts/power_breakdown.py --stages u_energy``, as ``make power-stages``
runs it, on step 1's power runs of power-09 (route-08's layout, typical
corner, the listen window 182,251 to 247,244 ns). Each named register goes to
the stage of its instance: the mixer's hold registers and their gate make the
mixer, the mode, count, sum and result registers with their gates the
window, and the run flop and the phase counter the control. Flat-named cells
go to a stage by the rule that places them in a unit, with the detector's
registers split by stage. The layout check of the script passed on step 1's
DEF, 356,900 cells.

Every flop output toggles as often with delays as without (power-09, and
the script's own count below), so a flop's glitch power is that of the extra
toggles at its D pin.

==============  ==========================  =====  =============  ========  =========
Stage           Part                        Cells  Zero-delay mW  Timed mW  Glitch mW
==============  ==========================  =====  =============  ========  =========
decimator       flops                          58          0.219     0.230      0.010
\               clock gates and their tree     13          0.055     0.055      0.000
\               logic                         201          0.090     0.105      0.015
\               in all                        272          0.364     0.389      0.025
phasor          flops                          60          0.052     0.056      0.004
\               clock gates and their tree     13          0.020     0.020      0.000
\               logic                         206          0.007     0.009      0.002
\               in all                        279          0.079     0.085      0.005
mixer           flops                          56          0.162     0.227      0.065
\               clock gates and their tree      9          0.028     0.028      0.000
\               logic                         712          0.132     0.231      0.099
\               in all                        777          0.323     0.487      0.164
CIC             flops                         189          0.557     1.342      0.785
\               clock gates and their tree     40          0.108     0.110      0.002
\               logic                        1460          0.995     1.879      0.884
\               of it the 16x12 multiplier    951          0.657     1.022      0.365
\               in all                       1689          1.660     3.331      1.671
channel filter  flops                         429          0.261     0.476      0.215
\               clock gates and their tree    174          0.036     0.036      0.000
\               logic                        2194          0.233     0.433      0.201
\               in all                       2797          0.529     0.945      0.416
window          flops                          84          0.021     0.026      0.006
\               clock gates and their tree     19          0.007     0.007      0.000
\               logic                         432          0.024     0.029      0.005
\               in all                        535          0.052     0.063      0.011
control         flops                           3          0.027     0.027      0.000
\               clock gates and their tree      6          0.061     0.061      0.000
\               logic                          29          0.045     0.045      0.000
\               in all                         38          0.133     0.133      0.000
u_energy        in all                       6387          3.140     5.432      2.292
==============  ==========================  =====  =============  ========  =========

The shared 16x12 multiplier has no named cell, and it lies between the
mixer's hold registers and the CIC's integrators, so the rule gives it to
the CIC. The script's second table splits each stage's logic by the stages
of its fan-in and fan-out registers, and there it stands apart as the cells
fed only by the mixer and the control (the phase counter). The mixer's own
logic is the phasor's table and the decimator's last adder, which end at the
hold registers. The largest groups::

  Stage           Fan-in                                      Fan-out         Cells  mW zero-delay  mW timed  glitch mW
  CIC             mixer, control                              CIC               951          0.657     1.022      0.365
  CIC             mixer, CIC, control                         CIC               182          0.104     0.420      0.316
  channel filter  channel filter                              channel filter   1662          0.155     0.308      0.153
  CIC             CIC, control                                CIC               187          0.125     0.213      0.088
  mixer           phasor                                      mixer             502          0.072     0.126      0.055

The second row is integrator 1's adder, shared by the two lanes, and the
fourth is integrator 2's adder with the combs and the output rounding.

Where the glitches start
------------------------

The power run deletes its zero-delay trace, so we ran the listen window
again with that run's own simulator build and the same seeds, and compared
every net's toggles with the timed run's activity (``--net-toggles``).
``make power POWER_OPTIONS=--keep-traces`` now keeps the trace for ``make
power-stages``, and ``STAGES_OF=cts`` takes the runs of ``make power-cts``::

  58700 nets; 10190035 toggles zero-delay, 17362643 timed, over 64993.110 ns (8645 dsp_clk cycles).
  Flop outputs: 7870, 389407 toggles zero-delay, 389407 timed, 0 differ.

Of the extra toggles on logic outputs, 5.41 million are in the CIC's logic
(626 a cycle), 1.05 million in the channel filter's and 0.59 million in the
mixer's. A cell's own share, what its output has beyond its busiest input,
shows where they start: 421,000 in the multiplier, 338,000 in integrator 1's
adder, which also passes on the multiplier's, and 207,000 in integrator 2's
adder and the combs. The nets with the most extra toggles are the outputs of
integrator 1's shared adder, each of which drives the D pins of both lanes'
integrator 1 (net ``_042943_``: 4,390 toggles zero-delay, 32,078 timed, two
flop loads). By register, the D pins that see most of them:

========================  =====  ==================  =====================  ================  =============  ========
Register                  Flops  Clock edges a flop  D toggles, zero-delay  D toggles, timed  Zero-delay mW  Timed mW
========================  =====  ==================  =====================  ================  =============  ========
u_cic.int1_i and int1_q      62              1 in 2                225,674         1,296,364          0.305     0.888
u_cic.int2_i and int2_q      44              1 in 4                180,722           509,618          0.188     0.379
u_chfir.history_i and _q    352          1 in 1,408                253,000           509,920          0.159     0.318
u_chfir.acc                  32           26 in 128                 18,793           111,887          0.065     0.120
hold_i and hold_q            32              1 in 4                 83,100           162,666          0.105     0.151
========================  =====  ==================  =====================  ================  =============  ========

So the glitches start in the multiplier and the integrators' shared adders
and end at D pins of flops that are clocked once or twice in four cycles but
see every cycle's sum: integrator 1's D pins follow the shared adder, and
with it the multiplier's partial products, in the other lane's two cycles
too; integrator 2's adder switched lanes every cycle; and the CIC's output
reached the 352 history D pins every fourth cycle, while each lane writes
one entry per 128 cycles. The multiplier's zero-delay power (0.657 mW) is
the work of four products every four cycles and stays.

Changes
-------

Each change keeps every value at the clock edges that use it, so the ports
behave as before cycle for cycle (see Checks). Each is a commit of its own,
in this order, and none adds a flop:

1. dccd9ed, combs: integrator 2 enters the shared combs only in their two
   steps and is zero otherwise, and the comb delays load from that input.
   The combs, the CIC output and the history D pins then rest between
   filter outputs.
2. e523631, integrator 2's adder turns to lane Q in phase 3 and back to lane
   I in phase 1, the cycles after the lane's integrator 1 last changed, so
   that its sum changes twice in four cycles.
3. bc077e8, integrators: each integrator's D pins see its sum only in the
   phases that open its gate and zero in the others, as the gate passes no
   edge then. The zero rides on the registers' synchronous clear.
4. 8949463, hold_i, hold_q and the decimator's pair registers likewise take
   their sums only in their load phase. hold_cos and hold_sin stay, as the
   phasor changes once in four cycles, and zeros between loads would add
   toggles there.

We judged them as the flow allows before routing: ``make power-cts`` on the
clock-tree layout of each commit (timed runs on wires estimated on the
placement), each commit built from synthesis on in its own copy of the tree.
The listen window is the same in every run. The dsp_clk tree ahead of the
unit gates is built anew for each layout and drew 0.467 to 0.579 mW, so the
detector's own figures measure the changes better than the totals:

======================  ================  ================  =================  ==================  ===============
Commit                  Listen, zero mW   Listen, timed mW  u_energy, zero mW  u_energy, timed mW  Saving, timed mW
======================  ================  ================  =================  ==================  ===============
ce76362 (base)          4.731             7.155             3.079              5.499               n/a
dccd9ed (1, combs)      4.536             6.807             2.913              5.181               0.318
e523631 (2, adder)      4.365             6.636             2.797              5.065               0.116
bc077e8 (3, D pins)     4.385             6.381             2.810              4.803               0.262
8949463 (4, holds)      4.493             6.280             2.839              4.624               0.179
======================  ================  ================  =================  ==================  ===============

In all, the detector's listening power came down by 0.875 mW on timed
activity (the state's by the same, 7.155 to 6.280 mW), against the 0.69 mW
that the recovery needs. By stage, in mW timed on the two clock-tree
layouts:

==============  ==============  =======
Stage           ce76362 (base)  8949463
==============  ==============  =======
decimator       0.362           0.387
phasor          0.092           0.082
mixer           0.467           0.444
CIC             3.479           2.964
channel filter  0.931           0.603
window          0.063           0.061
control         0.105           0.085
u_energy        5.499           4.624
==============  ==============  =======

The flops that each change aims at, in mW timed and their D pins' toggles
in the window:

============================  ===================  ===================  ===================  ===================  ===================
Flops                         ce76362              dccd9ed              e523631              bc077e8              8949463
============================  ===================  ===================  ===================  ===================  ===================
history (352)                 0.330, 529,734       0.108, 171,306       0.108, 170,822       0.104, 164,928       0.088, 138,938
int2_i and _q (44)            0.386, 518,262       0.321, 413,098       0.283, 343,220       0.164, 141,333       0.167, 144,203
int1_i and _q (62)            0.927, 1,359,082     0.900, 1,306,966     0.884, 1,271,186     0.624, 789,067       0.615, 776,633
hold_i, _q, pair_i, _q (62)   0.262, 268,805       0.244, 230,253       0.276, 291,841       0.274, 290,281       0.221, 190,017
============================  ===================  ===================  ===================  ===================  ===================

Synthesis gives each commit's detector a new structure, and the runs are
not alike in the cells that a change leaves alone: the multiplier moved
between 1.079 and 1.161 mW timed, and the CIC moved by 0.117 mW between two
runs that differ only in the channel filter. A single run each does not
resolve about 0.1 mW, so commit 2's saving (0.116, of it 0.038 in its own
flops) and the part of commit 4's outside its own stages (0.09 of 0.179) are
uncertain; commits 1 and 3 are clear. Commit 3 also raised integrator 1's
adder by 0.08 mW in its run, as its outputs now drive a gate for each lane.
Commit 4 adds 0.03 mW of zero-delay power, as zeros between loads flip the
sign bits of negative sums.

Synthesis (``make synth``: cells, worst slack by ideal clocks and fan-out
wires before any repair, the estimate of the layout in its FLOW-040 note)
and the clock-tree stage's setup at the slow corner in func, over the whole
layout and at the detector's registers:

================  =======  =========  ================  =============  ===========  ==============
Commit            Cells    Registers  Worst slack (ns)  Estimate (ns)  Setup (ns)   Detector (ns)
================  =======  =========  ================  =============  ===========  ==============
ce76362 (base)    50,443   7,730      -2.154            +0.14          +0.414       +0.48
dccd9ed           50,553   7,730      -2.088            +0.12          +0.263       +0.27
e523631           50,765   7,730      -2.702            +0.12          +0.526       +0.56
bc077e8           50,801   7,730      -2.194            +0.12          +0.357       +0.57
8949463           50,818   7,730      -1.831            +0.18          +0.524       +0.63
================  =======  =========  ================  =============  ===========  ==============

The four changes add 375 cells (0.7%) and 3,722 um2 of cell area. The worst
synthesis slack is in every run the path from the filter's step counter
through the combs to the history's D pins, whose two nets of 22 and 23 loads
synthesis leaves to the layout to buffer; after the clock tree the worst
paths lie outside the detector. dccd9ed's worst detector path is the
filter's accumulator, whose logic no change touches. The base row equals
the synthesis counts of the shared build folder as they stood when this
step began (50,443 cells, -2.1543 ns); that folder has since been
synthesized again from a later mainline (50,795 cells, -1.762 ns).

Tried and left out
------------------

A register after the multiplier, 21 bits on the phase's clock, holding the
product of the next cycle's phase and operands, so that it always equals
the product of the current ones and the integrators' adder sees one clean
product a cycle. It puts the phasor's table and the decimator's adder in
front of the multiplier in one cycle, synthesis built a larger and faster
multiplier (1,492 cells against 951, the phasor's logic 1,084 against 214),
and listening rose to 8.208 mW timed against 6.636. A register that adds a
cycle instead would move integrator 2's values at the comb steps and so the
results.

The channel filter's two tap reads selected only in their own lane's MAC
steps: 156 fewer cells, but the filter's power did not change within the
runs' spread (0.603 against 0.618 mW timed), so it stays out.

The mixer's products cannot be ordered so that one operand changes at a
time: the two products of a lane (i cos and q sin, q cos and i sin) share no
operand, and a lane's two products must follow each other, as integrator 2
takes integrator 1 between the lanes. A swap within a lane changes no
operand count, and it depends on when a start comes: the bench's starts fall
in phase 3 and phase 0 cycles, so a swap within lane I left every port trace
of the bench equal, while one within lane Q would give another partial sum
after a start.

The multiplier itself (0.68 mW zero-delay, 1.1 mW timed on the clock-tree
layouts) is now the largest item left. Taking cos and sin as magnitudes with
their signs moved into the integrators' add or subtract would cut its
operand toggles, but the product's truncation by 2^7 then needs a carry
correction to stay exact; it was not tried.

Checks
------

``make function`` passes on d19e0f9, whose RTL is 8949463's (``SIGNOFF
PARTIAL``, lock 3 of 3, design 14 of 14, bench 14 of 14), and passed with
commit 1 alone. The bench checks ENERGY, busy,
done and the read-back at its own times, so each commit's RTL also ran every
bench run with a trace of the bench and of the design's top-level nets
(dsp_clk and apb_clk, every port and every net between the units, among them
energy_done, energy_busy and energy_value), and every such signal had to
change at the same times to the same values as with the base RTL: 592
signals and 0.8 to 3.5 million changes a run, 0 differ in all ten runs for
each commit. The comparison failed as it should on a copy that swaps the
products of lane I and subtracts in phase 0 in place of phase 1: the listen
run still printed ``BENCH PASS``, and the comparison named energy_value and
apb_prdata. The timed listen runs of every commit ended in ``BENCH PASS``
with no timing-check violation outside the synchronizers' first stages, and
every flop output toggled alike with and without delays (7,870 outputs,
389,407 toggles).

The net comparison of ``--net-toggles`` failed as it should on a trace cut
short (``trace ... spans 182251356 to 210049161 ps, the activity 64993110
ps``), on step 1's nets while the script still read only one-bit variables
(182 nets not in the trace), and on a copy of the activity with two more
toggles on one flop output (``1 flop outputs toggle differently with delays,
such as u_energy.u_cic.int1_i[0] (1984 zero-delay, 1986 timed)``).

``make mutants`` on d19e0f9 gives the scores of signoff-07: 29 of 30 of
the whole draw and 18 of 20 of the control draw (one proved equivalent, one
set aside), with the same survivors 25, 94 and 95, none of them in the
detector. The draw put ten mutants into the detector's files (among them
integrator 1's gate enable, the channel filter's multiplier output and the
decimator's pair adder), and the bench caught every one.

The stage tables of the clock-tree layouts were taken with each listen
report standing in for the full-load one, which the stage tables do not use,
as two commits' full-load runs were lost (below) and the base copy's runs
kept no trace; the base's listen trace was made again as step 1's was.

Not run: the routed layout and sign-off of the changed RTL (the figures
above are the clock-tree layouts', whose wires are estimated), equivalence
of the netlists, and the full-load and CW runs of bc077e8 and 8949463, which
a full disk ended after their listen runs (the detector draws 0.06 mW at full
load).
