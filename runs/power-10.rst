power-10: release 2.0's three power states on timed activity, and where the power goes
======================================================================================

``make power`` on release 2.0's layout (route-09) with sign-off's typical
parasitics (signoff-08), the locked bench of 8ddf211 and the scripts of
c53c73e: the bench's three power runs with zero delay and with the typical
SDF on the routed netlist, as in power-09, now run side by side (32
minutes at four threads). All three timed runs end in ``BENCH PASS``; the
only timing-check violations are setups at the first stages of the two
handshake synchronizers (workload 14, cw 28, listen 30). Every flop output
toggles as often with delays as without in every state (7,870 outputs,
0 differ), the gating share is 99.1% (7,800 of 7,870 flops behind 555
gates), and every power-state rule holds (``Rules: pass``).

===============================  =============  ========  ============  ================  ===========  ============================
State                            Zero-delay mW  Timed mW  Glitch share  Zero-delay ratio  Timed ratio  Target
===============================  =============  ========  ============  ================  ===========  ============================
full load (workload)             36.860         50.244    26.6%         100%              100%         no higher than 49.871: miss
carrier held (cw)                14.699         21.966    33.1%         39.9%             43.7%        at most 55%: pass
carrier off, listening (listen)  4.316          6.108     29.3%         11.7%             12.2%        at most 15%, aim 13.5%: pass
===============================  =============  ========  ============  ================  ===========  ============================

Listening fell from 7.425 to 6.108 mW (1.317 mW, the budget asked for
0.69), 12.2% of full load against the aim of 13.5% and 2.8 points inside
the specification's 15%. Full load rose from 49.871 to 50.244 mW timed,
0.373 mW (0.75%) above step 1, which the plan's rule for keeping a
candidate does not allow; the table by cause shows where.

Where the power goes, by group (``scripts/power_breakdown.py``, timed mW;
step 1's rows recomputed from power-09's reports on route-08's DEF):

=================================  ============  =========  ==========  =======  ==============  ===========
Group                              Full, step 1  Full, 2.0  CW, step 1  CW, 2.0  Listen, step 1  Listen, 2.0
=================================  ============  =========  ==========  =======  ==============  ===========
dsp_clk tree ahead of the gates    0.908         0.569      0.908       0.569    0.908           0.569
region gate's tree                 0             0.697      0           0.697    0               0
gated trees of the transmit units  5.024         5.239      1.385       1.497    0.047           0.061
gated tree of the detector         0             0          0           0        0.229           0.227
energy detector                    0.059         0.072      0.059       0.073    5.204           4.351
ADC port, scheduler, registers     0.602         0.622      0.600       0.616    0.679           0.679
transmit units                     42.516        42.236     18.545      18.347   0.257           0.080
hold cells                         0.055         0.108      0.045       0.124    0.075           0.117
SRAMs, spares, apb_clk tree        0.707         0.701      0.041       0.042    0.027           0.022
total                              49.871        50.244     21.582      21.966   7.425           6.108
=================================  ============  =========  ==========  =======  ==============  ===========

In listening the detector's changes took 0.852 mW out (energy-01), the
tree by power state 0.339 mW (the branch that runs in every state is now
51 cells, 0.569 mW, against 59 cells and 0.908 mW), and the transmit
units' own listening draw 0.177 mW, since their flops no longer see the
clock. The ADC inputs' hold cells cost 0.042 mW more (126 cells against
89), the repair for ideal drivers that the review of the plan counted as
a cost (J3).

At full load and CW the two trees together draw 1.266 mW against 0.908,
and the transmit units' gated trees 0.215 mW more (at full load), so the
clock costs 0.57 mW more at full load; the transmit datapaths read 0.28 mW
less, a shift of their glitches with the new placement of the size that
run tree-01 found between layouts of one transmit RTL. The listening
branch spans the die because the detector, scheduler and register file are
spread over it (66 to 1,208 um east-west on the clock-tree layout), and
the region gate's trunk starts at the east edge and reaches the west end,
so the step keeps two trunks where step 1 had one. A tree that costs no
full load would need the listening set placed together near the clock
pin; that was not tried. On clock-tree layouts the detector's changes
without the region gate read full load 0.684 mW lower and listening 0.400
mW higher than the release's RTL (run tree-01, last row).

Not checked: the figures are one run of each state on one layout; the
layout-to-layout spread at full load is about 0.5 mW (tree-01).
