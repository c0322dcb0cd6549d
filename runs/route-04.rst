route-04: a clock tree of smaller buffers for the idle states
==============================================================

Run power-04 found listening at 15.6% of full load on the routed layout of
route-03, and traced it to the part of the dsp_clk tree ahead of the clock
gates, which runs in every state: 85 buffers, 19 of them sg13g2_buf_16 at
about 20 uW each however light their load, 1.33 mW of the 5.75 mW drawn while
listening. The tree builder had aimed at 92.5 ps of clock slew at the slow
corner, where sign-off allows 150 ps at the typical one. The RTL, synthesis,
floorplan and placement are those of route-03 (RTL of commit 2ac026b); only
the clock tree stage changed: it aims at 0.2 ns at the slow corner and builds
from sg13g2_buf_1 to sg13g2_buf_8 (``flow/settings.tcl``). Before this run,
three tree settings were built from the same placement and routed, and their
power was measured on an extraction equal to sign-off's, to choose between
them (slow-corner aim 0.2 ns with every buffer: listening 14.9%; 0.2 ns
without buf_16: 14.5%, the one taken). The picture is ``route-04.png``.

==========================================  ==============  ==============
Figure                                      route-03        route-04
==========================================  ==============  ==============
dsp_clk clock buffers (tree builder)        1,488           1,396
buffers ahead of the clock gates            85 (19 buf_16)  49 (no buf_16)
dsp_clk insertion, slow corner (builder)    1.39-1.60 ns    1.52-1.71 ns
largest slew at a register, slow (builder)  94 ps           205 ps
routed cells, fill aside                    58,340          58,204
utilization, routed                         51.8%           51.4%
flow setup / hold after routing             +0.51 / +0.13   +0.44 / +0.14
global route overflow, router violations    0, 0            2 tracks, 0
==========================================  ==============  ==============

The last global route left an overflow of two tracks (one on Metal3 and one
on Metal5, around (302, 416) um, 103% of what detailed routing can fill),
against the capacity reduced by the flow's layer adjustments: the router
reported that both edges still had free tracks ("0 edges short of tracks").
Detailed routing ended with no violation, and sign-off's routing check passed
(run signoff-03). The repair on extracted wires after detailed routing added
708 hold buffers, the flow's hold slack at the fast corner then being
+0.136 ns in both modes.
