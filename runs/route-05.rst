route-05: the frozen outline, and global routing without overflow
=================================================================

The outline joined the specification's limits at RTL freeze as a goal
(``die_area_um2`` at most 2,403,000 um2). From this run on the floorplan takes
the core as fixed figures, 1,930.56 x 1,209.60 um, and the die is
1,949.76 x 1,232.28 um (2,402,650 um2). Route-04 had a die of 2,422,480 um2
and missed the goal. The RTL is still that of commit 2ac026b and synthesis is
unchanged. The TopMetal1 straps are 2.6 um wide instead of 2.2, so that a
strap fed at one end only stays inside the grid's budget over the taller
core (the specification, section Power grid).

The first layout at the new outline kept the placement density of 0.65. It
routed clean in detail, but global routing ended with overflow on one or two
gcell edges in each of its passes, against the capacity reduced by the layer
adjustments::

  [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (327.6, 327.6) (352.8, 352.8) um: 101% of what detailed routing can fill
  violation type: Horizontal congestion
    srcs: net:clknet_0__000285_ ... net:u_energy.u_chfir.history_i\[0\]\[4\] ... net:u_energy.u_chfir.history_q\[7\]\[10\]
    comment: capacity:11 usage:12 congestion:1
    bbox = (283.5000, 359.1000) - (289.8000, 365.4000)

Every net at the congested edge belongs to the energy detector's channel
filter, whose two 11-entry, 16-bit history arrays are read through one
multiplexer per lane into a shared multiplier. Of 95 named cells in the
window (250, 300) to (400, 420) um, all are in ``u_energy.u_chfir``. The
Metal3 congestion map of that area (global routing of the clock-tree DEF)
shows a dark cluster over the filter, and the placement density map of the
same area shows cells packed at the target density beside a hole of about
80 x 150 um with no cells at all. The rows held 46.4% cells after placement
and 47.7% after routing, so a target of 0.65 lets the placer pack wire-heavy
logic well above the average and leave the rest of the core empty.

The fix is a target density near the rows' fill. We built the same netlist at
0.55 and at 0.50 and compared them at global routing:

=====================================  ===========  ===========  ===========
Figure                                 0.65         0.55         0.50
=====================================  ===========  ===========  ===========
overflow, first global route           2 tracks     2 tracks     0
overflow, last global route            1 track      0            0
tightest area                          101%         95%          96%
global route wire                      3.72 m       3.93 m       4.07 m
dsp_clk insertion (tree builder)       1.36-1.63    1.58-1.80    1.59-1.85
flow setup / hold after routing (ns)   +0.52/+0.14  +0.47/+0.13  +0.43/+0.14
routed cells, fill aside               58,250       58,531       58,402
utilization, routed                    51.9%        52.0%        52.0%
=====================================  ===========  ===========  ===========

At 0.55 the first global route still overflowed, now in the middle of the
core (around (740, 700) um). Only 0.50 left no overflow in any pass, so the
flow takes 0.50 (``flow/settings.tcl``). It costs 9% more wire and 0.09 ns of
setup slack on the flow's figures, and sign-off still reads +0.667 ns.

A whole sign-off of the 0.50 layout (a copy of the configuration pointing at
that build) passed every check but ``record``, which only asked for a row of
its own name in ``runs/signoff.csv``: setup +0.667 ns (func, slow), hold
+0.140 ns (fast), power 35.12 mW, the outline goal met, DRC and LVS clean.

Hold buffers
------------

The repair on extracted wires after detailed routing again added over 700
hold buffers (723 at 0.50). ``scripts/hold_buffers.tcl`` (``make
hold-buffers``) classes each hold buffer of the routed layout by the endpoint
of its worst hold path, on sign-off's parasitics. On the 0.50 layout:

====================  ======  ====  ======  =========  ===========
Class                 Total   CTS   global  extracted  worst slack
====================  ======  ====  ======  =========  ===========
SRAM inputs           516     283   68      165        0.137
ADC inputs            93      84    4       5          0.206
register to register  168     14    18      136        0.116
crossings             9       1     6       2          0.184
scan                  458     43    24      391        0.119
other                 37      0     13      24         0.157
total                 1,281   425   133     723
====================  ======  ====  ======  =========  ===========

The columns give the repair that added each buffer: after the clock tree,
on the global routes, and on extracted wires after detailed routing. Slack is
in ns at the fast corner, with the buffers in place. "Other" is mainly
ctl_cmd_data into its registers and the dac_i and dac_q registers to their
ports.

The SRAM class does not come from the clock tree. Every SRAM clock pin is
clocked earlier than the flops that launch into it, by 14 to 100 ps (mean
54 ps, 201 pairs at func_fast). The buffers are there because the macros'
inputs need 0.31 to 0.36 ns of hold at the fast corner (library hold time and
uncertainty less pessimism removal). The scan and register-to-register
paths read the skew between gated branches: a Q-to-SCD path of about 0.14 ns
sees the capturing flop one buffer deeper behind its clock gate (about 0.1 ns
later). A tree with a skew bound of 0.10 ns instead of 0.25 ns, tried from the
same placement, removed only 30 of the 1,281 hold buffers and raised the
insertion delay by 0.3 ns (to 1.98-2.17 ns), so the bound stays.

Most of the 723 buffers of the last repair went to paths that already met
hold, because that repair kept the margin of 0.1 ns of the earlier ones.
Run route-06 takes that up.

Nothing else failed. The congestion pictures (``route-05-congestion.png``,
Metal3, and ``route-05-density.png``, both of the area (150, 200) to
(650, 550) um at 0.65) were made from OpenROAD's own global route of the
clock-tree DEF, whose capacities differ from the layout tool's, so they show
where the demand lies, not the same overflow counts.
