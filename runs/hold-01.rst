hold-01: why release 2.0's routing stage padded 244 register-to-register paths
=============================================================================

Release 2.0 had 244 register-to-register hold buffers against step 1's 75,
all added by the routing stage's hold repair on global routes (0.1 ns margin),
and on sign-off's parasitics every one of those paths held at least 0.208 ns.
Three scripts traced them on release 2.0's layout (route-09) and on the
design without the region gate (route-10's fallback, the layout of release
2.1): ``scripts/hold_paths.py`` (``make hold-paths``) classes every hold cell
from the registers around it and traces each register-to-register one to its
launching and capturing flops, ``scripts/hold_skew.tcl`` times those paths
with the clock arrivals at both corners, and ``scripts/rst_hold.tcl`` with
``scripts/rst_hold_table.py`` rebuilds the routing stage's view (its clock-tree
database, a global route and estimated parasitics, the stage's six scenes; it
gives the stage's logged worst hold slack) and times the same endpoints there
and on sign-off's parasitics.

The first suspect, paths between the listening branch and the region trunk,
was not the cause. Of the 244 buffers' worst paths on sign-off's
parasitics, 221 start and end in one branch with a skew of about 0 at both
corners; the 23 that cross have a skew that moves with the corner (+0.034
ns at fast, +0.184 at slow from branch to trunk) but kept 0.165 ns or more
of hold without their buffers. On the routing stage's view the same pairs
held 0.129 ns or more in func mode.

What the routing stage padded were the capture pins of dsp_rst_n in shift
mode. There test_mode bypasses the reset synchronizer and the tester's reset
is timed as data, with input delays both on dsp_clk and (``-add_delay``) on
apb_clk, each from that clock's mean arrival. The apb_clk-launched path
decides, since apb_clk's tree is shallow (0.19 ns at the fast corner), so
the hold need is the capture register's arrival less that reference. For 252
of the 255 capture pins of the 244 buffers the worst path on global routes
came from dsp_rst_n, worst in the hand-off scene without port drivers
(``shift_handoff_fast``); 221 of the buffers have dsp_rst_n in their fan-in.
The table classes each buffer by the worst path left after repair, which is
then the functional one, so they showed as register to register.

Two things differ from the design without the gate, at release 2.0's 675
dsp_rst_n endpoints on each layout's routing-stage view:

=============================================================  ===========  ==================
shift_handoff_fast, routing stage's view                       Release 2.0  Release 2.1 layout
=============================================================  ===========  ==================
capture arrival less the apb_clk reference (ns)                0.698        0.537
hold cells already on the path from the clock-tree stage (ns)  0.030        0.281
endpoints under the 0.1 ns margin                              44           1
worst hold slack (ns)                                          0.003        0.005
dsp_clk mean arrival, fast corner (ns)                         0.871        0.724
=============================================================  ===========  ==================

The region gate and its trunk put every dsp_clk register about 0.15 ns later
against apb_clk's reference, and release 2.0's clock-tree stage had left the
dsp_rst_n input buffer a sg13g2_buf_2, so the routing stage padded endpoint
by endpoint (189 endpoints, 386 buffers, 323 cells resized, that input
buffer last). Without the gate the clock-tree stage's repair sized that one
shared input buffer up to sg13g2_dlygate4sd3_1, about 0.28 ns at the fast
corner on every dsp_rst_n path, and the routing stage found 72 endpoints and
added 69 buffers in all. The listening units' own offset from the dsp_clk
mean, 20 to 40 ps, was too small to matter.

The fix is the one release 2.1 takes for power: the region gate is gone,
and with it the later tree. On the fallback's first layout the 61
register-to-register buffers that were left sat on the transmit datapath's
hand-offs, as in step 1 (``make hold-paths``: mixer to predistorter 26,
mask filter to halfband 16, NCO to predistorter 14, encoder to mask filter
4; none in u_sched, u_regs or u_dsp_reset); release 2.1's layout has 2
against step 1's 75. The margin was not changed. Hold cells by endpoint
class (``make hold-buffers``, each on its layout's sign-off parasitics; the
release's 36 others are on the DAC ports' paths, run dac-01):

====================  =================  ======================  ==========  ===================================  ======================  ===========
Class                 Step 1 (route-08)  Release 2.0 (route-09)  Placed set  Placed set, phase counter in region  Fallback, first layout  Release 2.1
====================  =================  ======================  ==========  ===================================  ======================  ===========
SRAM inputs           316                315                     204         295                                  291                     300
ADC inputs            85                 123                     119         115                                  89                      118
scan                  175                129                     110         132                                  110                     56
crossings             4                  6                       7           6                                    3                       1
register to register  75                 244                     420         15                                   61                      2
other                 37                 20                      28          22                                   2                       36
hold buffers in all   692                837                     888         585                                  556                     513
====================  =================  ======================  ==========  ===================================  ======================  ===========

Two placements of one netlist moved the count by 133 at step 1 (559 against
692, route-08), so the spread between layouts is of that order; the 420 of
the placed-set layout, which keeps the gate, and its 15 with the phase
counter moved show how much the gate's layouts vary.

Correlation by endpoint class, on the fallback's first layout: hold slack at the fast
corner on the routing stage's view after its repair (the routed database
with a fresh global route and estimated parasitics) against sign-off's
parasitics at the same endpoints, sign-off less global route in ns:

==================  ====================  =========  =======  =======  ========================  ====================  ===============
Scene               Class                 Endpoints  Mean     Least    Flagged only by sign-off  Least, global routes  Least, sign-off
==================  ====================  =========  =======  =======  ========================  ====================  ===============
func_fast           SRAM inputs           204        -0.0184  -0.0644  78                        0.0829                0.0522
func_fast           ADC inputs            28         0.0434   -0.1130  0                         0.2308                0.2913
func_fast           SRAM outputs          96         -0.0092  -0.0552  0                         1.6533                1.6447
func_fast           scan                  7862       -0.0055  -0.1097  5                         0.1022                0.0809
func_fast           register to register  8068       -0.0137  -0.1319  5                         0.1152                0.0920
func_fast           ports in/out          157        -0.0115  -0.0731  0                         0.1434                0.1367
shift_handoff_fast  SRAM inputs           204        -0.0184  -0.0644  78                        0.0829                0.0521
shift_handoff_fast  ADC inputs            25         -0.0333  -0.1570  0                         0.8527                0.8321
shift_handoff_fast  SRAM outputs          96         -0.0092  -0.0552  0                         1.6533                1.6447
shift_handoff_fast  scan                  16294      -0.0206  -0.1691  5                         0.1022                0.0853
shift_handoff_fast  crossings             45         -0.0136  -0.0320  0                         0.1095                0.1138
shift_handoff_fast  register to register  8029       -0.0137  -0.1318  2                         0.1203                0.0973
shift_handoff_fast  ports in/out          166        -0.0035  -0.1147  11                        0.1078                0.0940
==================  ====================  =========  =======  =======  ========================  ====================  ===============

Global routes read hold 4 to 21 ps optimistic on average, and no class is
over-padded by the 0.1 ns margin: the endpoints that the margin flags only on
sign-off's parasitics (last but two columns) are the SRAM inputs (78, least
+0.052 ns, the block's worst hold) and a few scan and port endpoints, which
the ECO stage covers at its 0.05 ns margin. So the margin stays at 0.1 ns for
every class, the SRAM and ADC inputs included.

Not checked: the sign-off columns come from timer sessions of
``scripts/rst_hold.tcl`` on sign-off's parasitics, one corner a session, not
from sign-off's own run; 570 drivers had no parasitics in those sessions on both layouts and were
not looked into. Release 2.0's clock-tree stage before its repair was not
saved, so why it left the dsp_rst_n input buffer small was not traced.
