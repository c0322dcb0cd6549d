timing-01: the flow's final timing against sign-off's, and why setup differs
=============================================================================

On every layout since route-06 the flow's last stage read setup about
0.27 ns below sign-off's, while hold agreed within some 20 ps. This run
compares the two timers endpoint by endpoint on revision 2's baseline
layout (route-08, after its tie group was moved) and traces the difference
to its cause.

``make timing-correlation`` times the final database as the ECO stage does
(``flow/timing_correlation.tcl``: the stage's libraries, both modes, one
corner a session, sign-off's SPEF files of run signoff-07) and writes the
worst 100 setup and the worst 100 hold endpoints of each mode and corner;
``scripts/timing_correlation.py`` joins them with sign-off's per-endpoint
slacks of the same layout. One corner a session matters: with all three
loaded, ``at_mean_arrival`` took its reference register over every scene,
which moved port slacks by up to 53 ps on release 1.1's layout. The script
was seen to fail on a missing file, an unparsed slack, a cut-short
sign-off file and endpoints that match nothing.

=====  ======  =====  ==========  ==============  =========  ========  =========
Mode   Corner  Check  Flow worst  Sign-off worst  Mean diff  Max diff  In both
                      (ns)        (ns)            (ns)       (ns)      worst 100
=====  ======  =====  ==========  ==============  =========  ========  =========
func   slow    setup  +0.3323     +0.6171         -0.3066    -0.3666   83
func   slow    hold   +0.1863     +0.2023         -0.0246    -0.0494   96
func   typ     setup  +2.1979     +2.2145         -0.1080    -0.2619   95
func   typ     hold   +0.1084     +0.1209         -0.0190    -0.0373   92
func   fast    setup  +2.7791     +2.7922         -0.0225    -0.0730   100
func   fast    hold   +0.0492     +0.0620         -0.0172    -0.0298   73
shift  slow    setup  +5.8911     +5.9098         -0.0551    -0.2711   99
shift  slow    hold   +0.1862     +0.2023         -0.0246    -0.0494   96
shift  typ     setup  +6.5136     +6.5275         -0.0483    -0.2308   99
shift  typ     hold   +0.1084     +0.1209         -0.0190    -0.0373   92
shift  fast    setup  +6.8690     +6.8805         -0.0372    -0.1767   100
shift  fast    hold   +0.0492     +0.0620         -0.0173    -0.0298   73
=====  ======  =====  ==========  ==============  =========  ========  =========

All 100 endpoints of each list were found in sign-off's. The difference is
the flow's slack less sign-off's, so the flow is pessimistic everywhere, most
at the slow corner and on long register-to-register paths.

Cause
-----

The two timers read different standard-cell Liberty files. The flow reads
the kit's (``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4); sign-off reads
the copy in the flow scripts' IHP platform (``platforms/ihp-sg13g2/lib``,
revision 0.1.3), as its ``sta.tcl`` shows. The delay tables differ by under
0.5%, but the kit's revision gives almost every input pin a capacitance
range where the platform's gives one value, for example on ``sg13g2_inv_1``
pin A at the slow corner::

  kit 0.1.4       rise_capacitance_range (0.0024003, 0.00303269);
  platform 0.1.3  rise_capacitance_range (0.00275916, 0.00275916);

The timer takes the top of a range on late paths and the bottom on early
ones, so every net carries 5 to 11% more load for setup and less for hold.

The worst setup path of the layout, traced through both timers
(``report_checks -format full_clock_expanded`` at func, slow):

===================================  =========  ================  ========
u_predist.g_tap[1].read_data[10] to  Flow, kit  Flow, platform's  Sign-off
u_predist.u_fold.prod_re[32]         Liberty    Liberty
===================================  =========  ================  ========
data arrival time (ns)               8.1889     7.9535            7.9515
clock reconvergence pessimism (ns)   0.0486     0.0424            0.0423
data required time (ns)              8.5555     8.5698            8.5686
slack (ns)                           +0.3666    +0.6163           +0.6171
===================================  =========  ================  ========

This is sign-off's worst endpoint; the flow's own worst (+0.3323) is another
endpoint of the same fold multiplier. On the kit's file the data path is
0.235 ns slower, and the required time 14 ps earlier (the capture clock path
is faster on early loads). With the platform's file in place of the kit's
and nothing else changed, the correlation session gives every worst slack
of the twelve rows within 1 ps of sign-off's, and every mean difference
within 2 ps:

=====  ======  =====  ================  ==============  =========  ========
Mode   Corner  Check  Flow, platform's  Sign-off worst  Mean diff  Max diff
                      file, worst (ns)  (ns)            (ns)       (ns)
=====  ======  =====  ================  ==============  =========  ========
func   slow    setup  +0.6163           +0.6171         -0.0006    -0.0014
func   slow    hold   +0.2024           +0.2023         +0.0001    -0.0011
func   typ     setup  +2.2145           +2.2145         -0.0012    -0.0996
func   typ     hold   +0.1210           +0.1209         +0.0001    +0.0006
func   fast    setup  +2.7921           +2.7922         -0.0020    -0.0670
func   fast    hold   +0.0620           +0.0620         +0.0001    +0.0002
shift  slow    setup  +5.9096           +5.9098         -0.0002    -0.0022
shift  slow    hold   +0.2024           +0.2023         +0.0001    -0.0011
shift  typ     setup  +6.5275           +6.5275         -0.0001    -0.0009
shift  typ     hold   +0.1210           +0.1209         +0.0001    +0.0006
shift  fast    setup  +6.8806           +6.8805         +0.0000    +0.0004
shift  fast    hold   +0.0620           +0.0620         +0.0001    +0.0003
=====  ======  =====  ================  ==============  =========  ========

On release 1.1's layout the
same swap took func, slow setup from +0.4504 to +0.7563 against sign-off's
+0.7569, and a copy of the kit's file with only its capacitance ranges
removed gave +0.7562, so the ranges account for the whole difference. That
trace also compared its worst path line by line in both timers (the same
derates of 1.05 and 0.95 on clock and data, the same uncertainty, the same
562 drivers without parasitics, pin loads of 9.36 to 12.06 fF against 10.54
to 10.94 fF on the launching net).

What is left after the swap: a few port endpoints still differ by up to
100 ps at setup at the typical and fast corners (their reference register
for ``at_mean_arrival`` is picked over the session's scenes of both modes),
and on release 1.1's layout two slow endpoints differed by 8 to 11 ps, which
were not traced. The probe is a copy of the correlation session with the
three standard-cell files swapped; it is not a project script.

What it means for the flow: every repair of the flow, from the tree on,
works against loads that sign-off does not see. On release 1.1's routed
layout the swap moved the worst hold slack at the fast corner from +0.046
to +0.054 ns and the endpoints under 0.1 ns from 90 to 49, and the ECO
stage would have added no hold buffer. This step leaves the flow as it is;
the recovery step decides which Liberty the flow reads, and synthesis
reads the kit's file as well.
