txdfe implementation
====================

Constraints and synthesis
-------------------------

The block is synthesized flat at the slow corner against the functional
constraints, placed, and then judged in two timing modes, ``func`` and
``shift``. Each mode has one SDC in ``constraints/``, arranged by clock and
then by interface, and both source ``constraints/crossings.tcl`` for the APB
handshake. The sign-off configuration ``signoff/txdfe.toml`` names both modes,
the two SRAM masters, the crossings and the scan ports that layout adds.

Clocks and margins
~~~~~~~~~~~~~~~~~~

Both clocks come from ports of the same name. Setup uncertainty is 3% of the
period and covers jitter and the tree's residual skew. Derates of 5% early and
late apply to cells and nets in both modes.

=======  =====  ==========  ================  ===============
Clock    Mode   Period/ns   Setup unc./ns     Hold unc./ns
=======  =====  ==========  ================  ===============
dsp_clk  func   7.518       0.226             0.05
apb_clk  func   20.0        0.6               0.05
dsp_clk  shift  40.0        1.2               0.05
apb_clk  shift  40.0        1.2               0.05
=======  =====  ==========  ================  ===============

Inside dsp_clk a register-to-register path gets 7.518 - 0.226 = 7.29 ns. The
slow-corner flip-flop spends about 0.37 ns from clock to Q and 0.2 to 0.4 ns
of setup, and the late derate takes another 5%, so about 6.4 ns of nominal
logic remains. That is roughly 30 two-input gates, or one 24-bit carry chain
with its operand selection. A 16x16 product needs two stages.

Port budgets
~~~~~~~~~~~~

The controller and APB ports are timed from the mean clock arrival at the
registers (the sign-off's ``at_mean_arrival``), so their budgets do
not depend on the depth of the tree. The DAC and ADC ports are timed against
the clock at the block's pin, as the converters see it.

================  ============  =======  ========  ========  ==================
Ports             Clock         Input    Output    Against   Driver, load
================  ============  =======  ========  ========  ==================
ctl_*             dsp_clk       3.0      3.0       mean      buf_2, 20 fF
adc_*             dsp_clk       3.8      -         pin       buf_2, 50 fF
dac_*             dsp_clk       -        3.4       pin       buf_2, 50 fF
apb_p*            apb_clk       9.0      9.0       mean      buf_2, 20 fF
dsp_clk, apb_clk  -             -        -         -         buf_8, 20 fF
every port        both (shift)  16.0     16.0      mean      buf_2, 20 fF
================  ============  =======  ========  ========  ==================

All minimum delays are 0. Budgets are in ns.

The DAC output is the tightest port. Its register launches at the tree's
latency L and the DAC samples 3.4 ns before the next edge at the pin, so the
path gets 7.518 - 0.226 - 3.4 - L - 0.37 ns, which is about 1 ns with L held
at 2.5 ns. The DAC port registers must therefore sit at the east edge beside
the pins with nothing but a buffer after them. The ADC input gains L instead,
and has about 3.5 ns plus the tree's latency.

In ``func`` the scan ports stay idle, so scan_in and scan_out get a delay of 0
against the clock of their chain (chain 7 on apb_clk, the others on dsp_clk)
only to keep every endpoint timed. In ``shift`` every port has the tester's
16 ns: the dsp-side ports, scan chains 0 to 6 and dsp_rst_n against dsp_clk,
the APB ports, chain 7 and apb_rst_n against apb_clk, and scan_en and dsp_rst_n
against both clocks, since they reach both domains.

Exceptions
~~~~~~~~~~

Every exception has its reason in a comment directly above it. There is no
clock group and no false path that removes a setup bound.

==============================  ======  =========================================
Exception                       Mode    Reason
==============================  ======  =========================================
case test_mode = 0              func    no scan and no reset bypass in use
case scan_en = 0                func    clock-gate test enables and scan muxes
                                        stay at their functional arm
case test_mode = 1              shift   the tester drives both resets through
                                        the bypass, so they are timed as data
max_delay 7.5 from dsp_rst_n,   func    they reach only synchronizers (the reset
apb_rst_n; hold false path              synchronizers, the dsp reset's copy in
                                        the APB domain)
max_delay 7.5 from              both    four-phase request into a two-flop
u_apb_bridge req, we, addr,             synchronizer, with the words held while
wdata to dsp_clk; hold false            req is high
max_delay 7.5 from u_regs ack,  both    four-phase acknowledge, with the
rdata, slverr to apb_clk; hold          response held while ack is high
false
==============================  ======  =========================================

The bound of 7.5 ns is what the locked limits allow, and it is just under one
dsp_clk period. That is enough for the handshake. The words leave apb_bridge
on the same edge as req. The first dsp_clk edge that can see req comes no
earlier than req's own arrival, and regs reads the words one edge later, at
least 7.518 ns after that. Words that arrive within 7.5 ns of their launch are
therefore settled when they are read. On the way back, apb_bridge reads rdata
and slverr two apb_clk edges after ack, 20 ns later at least.

Every exception names ports or register cells, never module pins, because
sign-off reads the layout flat. The handshake registers are found by their RTL
names (``u_apb_bridge.req``, ``u_regs.ack`` and the rest), which synthesis
keeps. A renamed register makes the pattern match nothing, and the placement
checks then stop the flow.

Reset bypass
~~~~~~~~~~~~

The bypass multiplexers of the two reset synchronizers must stay as
multiplexers. Synthesis builds a bypass written as ``?:`` in front of a
synchronizer from gates and adds the consensus term (raw reset AND
synchronized reset) against glitches. That term is not blocked by the case
analysis on test_mode, so the raw dsp_rst_n then reaches every dsp_clk register
in ``func`` and the crossing check fails (4,030 endpoints on the first layout).
An instantiated sg13g2_mux2_1 in each of dsp_reset and apb_reset keeps the
select where the case analysis can hold it, and the crossing check then passes.

Cell Liberty
~~~~~~~~~~~~

Synthesis, every layout stage, the views and the placement checks read the
standard-cell Liberty that sign-off reads: the copy in the flow scripts' IHP
platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), in its
installed place, so nothing of it is copied into the project. The SRAM views
still come from the kit.

The kit's own cell Liberty is a newer revision (0.1.4) that gives almost
every input pin a capacitance range where the platform's file has one value.
The timer takes the top of a range on late paths and the bottom on early
ones, so on the kit's file every net carried 5 to 11% more load for setup and
less for hold than sign-off sees. On the first step's layout the flow then
read setup at the slow corner 0.285 ns and hold 13 to 16 ps below sign-off,
and every repair worked against those loads (run timing-01). With the
platform's file the two timers agree (section Timer correlation).

Synthesis
~~~~~~~~~

Synthesis maps onto slow_1p08V_125C with the SRAM views read after the cells,
takes the cells from sign-off's Liberty (section Cell Liberty), and
reads the technology and cell LEF for its wire estimate (the Liberty
wire-load model alone about doubles the area). The settings are chosen for
the register-by-register checks after it:

* registers keep their RTL names and are never stored inverted, and constant
  or equal registers are kept, so the rtl and equivalence checks pair them;
* clock gates written in the RTL are kept, and further gates are inferred
  with sg13g2_slgcp_1, whose test enable the scan swap joins to scan_en;
* eight threads, medium effort, and the inner stages are written for the
  equivalence check.

The clock is 7.518 ns from the first run. Synthesis of the complete RTL, as
first integrated and before the power changes, gave these figures (the runs
table has the later counts).

==============================  ===============
Figure                          Value
==============================  ===============
Cells, macros aside             48,331
Cells without buffers and ties  47,022
SRAM macros                     4
Registers                       7,290
Clock gates, RTL                52
Clock gates, inferred           300 on 1,727 bits
Area, macros included           0.996 mm2
Estimated slack at 7.518 ns     +0.13 ns
==============================  ===============

This is half as much again as the planned 31,000 placed cells, though it
stays well under the ceiling of the size check. The flip-flops sit mostly in
mask_fir (1,714), capture (1,122) and predist (1,109). After global placement
and repair_design, with ideal clocks at the slow corner, every path met
7.518 ns. The least slack in each unit was:

============================================  ==========
Endpoint                                      Slack/ns
============================================  ==========
u_predist.u_fold.prod_im[32]                  +0.56
u_energy.u_cic.int1_i[23]                     +0.61
u_regs.rdata[0]                               +0.61
u_nco.g_stage[4].y_reg[18]                    +0.65
u_encoder.since[0]                            +0.66
u_capture.tbl_rdata[15]                       +0.68
u_mask_fir.pair[16]                           +0.79
u_cic.integ3[27]                              +0.83
u_mixer.sin_high[22]                          +0.86
u_halfband.acc[26]                            +0.89
============================================  ==========

The clock tree and global routing usually cost about 0.6 ns against these
figures on this kit, so the first five need another stage or a narrower
adder before the layout can close.

Equivalence
~~~~~~~~~~~

The placed netlist, after the scan swap, is proved equal to the RTL with
scan_en held at 0 and scan_out left out on both sides. With two clocks the
check leaves glitches and crossings to the crossing check. Only a proof
passes.

Transmit region clock
---------------------

The transmit units run from ``u_tx_gate`` near the root (specification,
section Transmit region clock). In the synthesized netlist the clock sinks
fall on the two branches of dsp_clk as follows (``make clock-branches``):

===========================  =====================  ===================  ======
Branch                       Sinks                  Clock                Count
===========================  =====================  ===================  ======
ahead of the region gate     flops                  directly             59
ahead of the region gate     flops                  behind another gate  1,803
ahead of the region gate     clock gates            directly             36
ahead of the region gate     clock gates            behind another gate  72
ahead of the region gate     the region gate        directly             1
below the region gate        flops                  directly             19
below the region gate        flops                  behind another gate  5,761
below the region gate        clock gates            directly             35
below the region gate        clock gates            behind another gate  303
below the region gate        SRAM macros            directly             1
below the region gate        SRAM macros            behind another gate  3
apb_clk                      flops                  all                  88
===========================  =====================  ===================  ======

Ahead of the region gate, the listening set, are u_energy (879 flops),
u_sched (620), u_regs (327), u_adc_port (29), u_dsp_reset (2) and the
encoder's phase counter (5). The phase flops' outputs go only to the
encoder's own logic: the tick, read and output phase decodes, which reach
the engine registers, the edge table's input registers, the envelope and
level registers and the one-cycle outputs. On the first placement they sit at
x = 594 to 610 um, between the encoder (centre near x = 397 um) and the
energy detector, whose branch already reaches x = 400 um. The 19 flops
directly below the region gate are the eight run registers, the encoder's
nine other ungated flops and the valid pulses of the mask filter and the
halfband; the SRAM there is the edge table.

The enable path loses the launch insertion of its sources, so its slack
after the tree is the placement's less about 1.3 ns. The placement stage
reports it. On the first placement the worst path starts at
``u_regs.edge_req`` (arrival 3.33 ns, +3.73 ns on ideal clocks), with the
gate placed at (1044, 529) um near its sources. With the gate moved beside
the dsp_clk pin at (1925, 654) um, and the last gate of the OR driving the
longer wire unbuffered, the arrival was 4.75 ns and the slack +1.95 ns on
ideal clocks, about +0.65 ns after the insertion.

On the bench the region enable was high for 0 of the 8,646 cycles of the
listen run's power window, and for every cycle of the CW and full-load
windows (a monitor of tx_clock_en compiled with the bench, outside the
project).

Region clock proof
~~~~~~~~~~~~~~~~~~

``make region-proof`` proves on the RTL that the region gate changes no
register. Yosys reads the RTL with models of the kit cells
(``tests/formal/kit_cells.v``), in which every SRAM returns any value on a
read and flips a state bit on every access. ``scripts/region_hold.py`` puts
every flop on one clock, with the gates on its clock path as its load
enable, and leaves the region gate open, so the model is the design without
the gate. The host-bus flops give any value in every cycle, which covers
every timing of the crossing. The check proves two properties by temporal
induction: while the region gate is shut, no flop below it outside another
gate would change (the 19 flops and the edge table's state), and every gate
below it is shut. A flop behind another gate only changes while that gate is
open, so together they give that no register below the region gate would
change. By induction over the cycles, the design with the gate then goes
through the same states and gives the same outputs as the design without it.

The base case starts from any state with srst high for the first four
cycles; the induction step starts from any state. The proof closed at
induction length 3 in about 2 minutes. The direct form, no change of any of
the 4,777 flop bits below the gate (``REGION_HOLD=hold_ok``), also closed at
length 3, in 22 minutes. Not covered are the latch's timing, which the
enable path's setup check covers, and the contents of the SRAMs, which the
model leaves free.

The check was seen to fail on bad inputs, each a copy of the RTL with one
term left out of a clock request (run region-01):

==========================================  ==============================================
Term left out                               Result
==========================================  ==============================================
mask_fir coef_we                            counterexample at step 8: reset, a FIR_COEF
                                            write in OFF reaches coef_we with the region
                                            shut (``make region-proof`` exit 2)
encoder armed                               counterexample at step 6: the first tick after
                                            reset sets armed while run_q falls
encoder tbl_stage2                          counterexample at step 10 (edge table write)
encoder tbl_rvalid                          counterexample at step 11 (edge table write)
==========================================  ==============================================

Left out one at a time, the encoder's env_valid and underrun and the valid
pulses of the mask filter and the halfband still proved, so they are not in
the requests. The NCO's fcw_load and the top-level srst also proved when
left out, since a tuning always comes with phase_clear and srst is part of
the predistorter's and the capture unit's gate enables; they stay in.

Region gate in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

After the timed global placement ``flow/region_gate.tcl`` puts the gate's
cell (``u_tx_gate.u_cell``) in the row nearest the dsp_clk pin, on the
first free span west of it, and fixes it there (FLW-0623 prints the place).
The tree builder then sees two branches from the pin, the listening branch
to the listening set and the region gate with the transmit units below it,
and balances them against each other. Where the placer left the gate,
mid-die at (940, 620) um, the wire from the east-edge pin to it ran in every
state and the transmit trunk started there. Fixed beside the pin at
(1932, 658) um it saved 0.24 mW at full load and 0.14 mW in CW for
0.035 mW more in listening.

The candidates were judged on their clock-tree layouts with timed activity
(section Clock-tree layouts, run tree-01):

======================================  ==========  =========  ==========  =======  =======
Clock-tree layout                       Full load   CW         Listening   CW       Listen
                                        (mW)        (mW)       (mW)        ratio    ratio
======================================  ==========  =========  ==========  =======  =======
first step's RTL (C1)                   48.724      20.898     7.155       42.9%    14.7%
region gate where the placer put it     49.205      21.076     6.590       42.8%    13.4%
region gate beside the dsp_clk pin      48.961      20.939     6.625       42.8%    13.5%
release's RTL, gate at the pin          49.482      21.428     5.952       43.3%    12.0%
======================================  ==========  =========  ==========  =======  =======

By branch, in timed mW, the tree of the layout with the gate at the pin
reads:

======================================  =====  ======================================
Branch                                  Cells  Power
======================================  =====  ======================================
ahead of the unit gates (C1's layout)   63     0.569 in every state
listening branch                        59     0.397 in every state
below the region gate                   49     0.278 at full load and CW, 0 listening
======================================  =====  ======================================

So listening loses 0.17 mW of tree, and full load and CW gain about
0.1 mW. The listening branch keeps about 60 buffers, because it is balanced
against the transmit units, whose insertion rose by the gate (1.87 to
2.13 ns at the slow corner on estimated wires, against 1.69 to 2.00 ns with
the gate mid-die), and because the detector, scheduler and register file
spread over 66 to 1,208 um east to west. The encoder's five phase flops sit
at 594 to 634 um between the scheduler and the detector and take one leaf
of that branch. Moved beside the scheduler, their decode would cross some
500 um to the encoder every cycle in every state, so they stay where the
placer puts them. That costing is reasoned from the placement, not measured
on a second layout.

Full load is the weak figure of this comparison. The release's RTL reads
0.76 mW above C1, of which the tree's rows give 0.19 mW. The rest is in the
NCO's and the predistorter's glitches, which follow the placement by some
0.5 mW between layouts whose transmit logic is the same.

On the final layout sign-off reads a mean dsp_clk arrival of 2.105 ns at the
slow corner (1.579 ns in the first step), every port register within
0.128 ns of it, and a largest clock slew of 117.66 ps at the typical corner
(run signoff-08).

Layout
------

The flow's stages are described in the specification (section Floorplan,
power grid, clock tree and scan). This section covers what revision 2
changed in them and the figures of release 2.0's final layout (run
route-09).

Hand-off hold modes
~~~~~~~~~~~~~~~~~~~

The views give the chip each mode's SDC without its ``set_driving_cell``
lines, because the top's own cells drive the ports. An ideal driver brings
an input's data earlier than the SDC's buffer does, so an input padded for
the SDC alone can miss hold in the views' read-back. On the first step's
layout ``adc_q[13]`` read -0.008 ns at the fast corner there.

The clock-tree, routing and ECO stages therefore time each mode a second
time, as ``func_handoff`` and ``shift_handoff``: the mode's SDC with its
driver lines taken out (``write_undriven_sdc`` in ``flow/common.tcl``), at
the fast corner only, since an ideal driver makes an input path faster and
matters to hold alone. Hold repair works on these scenes with the others.
On the final layout every view reads back, with the worst hold +0.052 ns at
the fast corner in both modes (at an SRAM input), and the ADC inputs carry
123 hold buffers against 85 before.

Global routing gate
~~~~~~~~~~~~~~~~~~~

Detailed routing starts only when the global router's final congestion
report shows no gcell edge over its tracks on any layer, because an edge
left over becomes a knot of detailed routing violations or a long detour.
The routing stage prints each layer with overflow (FLW-0037) and stops with
FLW-0038, and it stops with FLW-0036 when the report's total line can't be
read.

The gate stopped the flow once on this step's layout. With the pins fixed
from the table and the region gate beside the clock pin, one Metal2 edge was
a track over in the energy detector's channel filter, among the read terms
of its histories (``sg13g2_a22oi_1`` on the nets
``u_energy.u_chfir.history_*``), which hold the densest pins of the block. Before the first global placement
each of these read terms now gets one site of padding on each side (settings
``padded_term_nets``, ``padded_term_masters`` and ``padded_term_sites``),
and the placement stage stops with FLW-0624 when the pattern finds none.
The final layout passed the gate with no overflow.

Hold buffers
~~~~~~~~~~~~

``make hold-buffers`` classes every hold buffer of the final layout by the
endpoint of its worst hold path, on sign-off's parasitics, and by the repair
that added it. Buffers of a repair that was taken back, as the routing
stage's setup repair can be, no longer count. Release 2.0 holds 837 hold buffers, against
692 on the first step's layout (run route-08):

=====================  ======  ===========  ==========  ======  ===  ============
Class                  Step 1  Release 2.0  Clock tree  Global  ECO  Worst hold
                                                        routes       slack (ns)
=====================  ======  ===========  ==========  ======  ===  ============
SRAM inputs            316     315          255         59      1    +0.052
ADC inputs             85      123          112         11      0    +0.331
scan                   175     129          61          68      0    +0.100
crossings              4       6            5           1       0    +0.144
register to register   75      244          0           244     0    +0.208
other                  37      20           17          3       0    +0.191
total                  692     837          450         386     1
=====================  ======  ===========  ==========  ======  ===  ============

The increase is in two classes. Register to register grew from 75 to 244,
and all 244 were added by the repair on the global routes. Their worst hold
slack on sign-off's parasitics is +0.208 ns, about twice the repair's
margin, so the repair on estimated wires pads them more than sign-off needs;
which paths they are was not traced. The ADC inputs grew by 38, which the
hand-off modes ask for. Scan fell by 46 and other by 17. There are 80 hold-sized delay cells
besides, 61 of them in the other class. The SRAM inputs' buffers still come
from the macros' own hold time: each macro is clocked up to 131 ps before
the flops that launch into it (51 ps on average) and needs 0.315 to
0.366 ns of hold at the fast corner.

Timer correlation
~~~~~~~~~~~~~~~~~

``make timing-correlation`` times the final database as the ECO stage does,
one corner a session, and joins its worst 100 setup and hold endpoints of
each mode and corner with sign-off's. On release 2.0's final layout every
worst slack agrees with sign-off's within 1 ps and every mean difference is
under 1 ps (run timing-02; a difference is the flow's slack less
sign-off's):

=====  ======  =====  ==========  ==============  =========  ========  =========
Mode   Corner  Check  Flow worst  Sign-off worst  Mean diff  Max diff  In both
                      (ns)        (ns)            (ns)       (ns)      worst 100
=====  ======  =====  ==========  ==============  =========  ========  =========
func   slow    setup  +0.2116     +0.2121         -0.0005    -0.0012   100
func   slow    hold   +0.1805     +0.1804         +0.0001    +0.0009   100
func   typ     setup  +1.6255     +1.6262         -0.0004    -0.0009   99
func   typ     hold   +0.1163     +0.1166         -0.0001    -0.0008   99
func   fast    setup  +2.4351     +2.4352         -0.0008    -0.0856   100
func   fast    hold   +0.0522     +0.0522         +0.0000    -0.0005   99
shift  slow    setup  +5.9574     +5.9573         -0.0001    -0.0009   99
shift  slow    hold   +0.1805     +0.1804         +0.0001    +0.0008   100
shift  typ     setup  +6.5593     +6.5596         -0.0001    -0.0006   100
shift  typ     hold   +0.1162     +0.1166         -0.0001    -0.0008   99
shift  fast    setup  +6.8960     +6.8963         -0.0001    -0.0003   100
shift  fast    hold   +0.0522     +0.0522         +0.0000    -0.0005   99
=====  ======  =====  ==========  ==============  =========  ========  =========

The one larger difference, 86 ps at func, fast setup, is the port
``ctl_hop_pending`` (+3.689 ns in the flow, +3.774 ns in sign-off). Its
budget counts from the mean clock arrival, and the two sessions pick the
reference register of ``at_mean_arrival`` differently, as run timing-01
found on port endpoints.

Power estimate
--------------

The specification sets two power ratios and a gating share for ``txdfe``. With
the carrier held (CW) the block may draw at most 55% of its full-load power, and
with the carrier off and listening at most 15%. At least 85% of the flip-flops
must sit behind a clock gate. ``scripts/power.py`` measures all three on the
placed layout, and again on the routed one, and fails when any of them is
missed. The sign-off run judges the absolute power of the final netlist on the
workload; this script covers what it leaves out, the states against each other
and the gating share.

Activity
~~~~~~~~

We take the activity from a simulation of the layout's own netlist. The script
reads the DEF, writes its netlist, and builds the testbench around it in the
simulator, with every cell modelled from the functions in the typical Liberty
file and each SRAM macro from the kit's behavioural model. The Liberty reader
makes no model of the two clock-gate cells (sg13g2_slgcp_1 and sg13g2_lgcp_1),
so they are modelled as the latch and AND gate they are. The simulation has no
delays, so glitches are not counted.

Each cell pin in the trace then carries the name that the layout gives it, and
the power tool annotates every pin directly from the trace. We tried the
alternative, activity from the RTL simulation, and rejected it. The power tool
maps trace names onto cell pins of the flat netlist, so RTL activity annotates
little beyond the ports, and the rest would be propagated with default
probabilities, the gated clocks among them. Those clocks are exactly what the
ratios measure. A run is refused when less than 95% of the pins are annotated,
which also catches a wrong scope or a renamed bench.

The netlist simulation is affordable. On the first placed layout (69,000
instances, fill and taps included) the build takes about six minutes and a
whole workload run under half a minute.

The bench runs with ``+period_ns=7.518``, so the clock in the trace matches the
constraints. The power tool warns when the two differ by more than 10%, and the
script fails on that warning.

Windows
~~~~~~~

Each run is traced only inside a window that covers a steady state, so that
configuration over APB, ramps and state changes are left out. When a run prints
``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, those figures set the
window. Otherwise the fixed windows below are used. They were read off the
state sequence of the RTL simulation of the present bench, and must be checked
again whenever the bench changes its stimulus.

==========  =========================  ====================  ==========================
Run         State                      Window (ns)           Span of that state (ns)
==========  =========================  ====================  ==========================
workload    full load (MOD)            150,000 to 190,000    131,118 to 285,049
cw          carrier held (CW)          140,000 to 160,000    124,585 to 161,430
listen      carrier off, listening     20,000 to 80,000      3,432 to 89,370
==========  =========================  ====================  ==========================

The CW window starts 15 us after the carrier reaches CW, after the
predistorter has computed its folded gain and gated the other taps. Any window
can be given on the command line with ``--window RUN=FROM:TO``.

The present bench prints its windows in all three runs, so the fixed windows
above are not used and no longer match its stimulus. In run power-06 the
printed windows were 160,942 to 296,266 ns (workload), 236,122 to 257,924 ns
(cw) and 99,539 to 164,539 ns (listen).

Power
~~~~~

The power tool runs at the typical corner (typ_1p20V_25C) with the standard-cell
and SRAM Liberty files, the functional constraints and the annotated activity.
On the placed layout the wires are estimated from the placement with the
per-layer resistance and capacitance that the placement flow also uses. On the
routed layout the extracted SPEF replaces them.

Several figures are estimates, and the ratios should be read with them in mind:

* On the placed layout there are no extracted parasitics and no clock tree. The
  part of the tree ahead of the gates runs in every state and will raise both
  ratios, while the part behind the gates runs mostly at full load and will
  lower them.
* The SRAM macros' power comes from their Liberty views alone, as internal
  energy per access and leakage.
* Zero-delay activity counts no glitches, which matter most in the multipliers
  at full load.

The routed run with extracted parasitics and the built tree replaces the first
of these, and the timed runs below replace the third, so the timed ratios of
the routed layout are the ones to sign against.

Timed activity
~~~~~~~~~~~~~~

With ``--timed`` each state also runs on the routed netlist with the delays
of the layout. ``flow/sdf.tcl`` writes an SDF from the typical corner: the
cells and both SRAMs from their typical Liberty files, the wires from
sign-off's typical SPEF, the clocks propagated and the SDC's derates taken
off, so that every delay is the nominal one. The simulator then runs the
bench on the kit's cell models with their timing blocks and on the SRAM
models without ``FUNCTIONAL``. The SDF's path from A_CLK to A_DOUT gives each
macro's read data its typical clock-to-output delay (3.01 to 3.11 ns), and
the SDF's setup, hold and width limits replace the model's fixed 1.0 ns
checks. With the functional model the read data would change at the clock
edge and race the read-data registers, which are clocked up to 90 ps ahead
of their macro.

Every timing check reports without setting a flop to unknown. A setup or hold
violation is expected only at the first stage of a synchronizer (the
``meta`` flops), whose input comes from the other clock; one anywhere else
fails the script. Each state is simulated twice. The whole run must end in
``BENCH PASS`` with every bench check passing, and print the same window as
the zero-delay run. A second run stops at the window's end and writes the
activity of the window from the simulator itself (the bench writes no file),
as toggle counts of every net, glitches included. ``scripts/saif_pins.py``
gives each cell pin the activity of its net, and the power tool reads that
file, so that every pin but the open outputs of spare cells is annotated.

The windows start and end on a falling dsp_clk edge at least 3 ns after the
last rising edge of either clock, so that no flop output crosses a window
edge by its clock-to-output delay. Inside the window every flop output must
toggle exactly as often in the timed run as in the zero-delay one. A flop
that differs points at a timing fault, or at a bench whose stimulus depends
on when an APB transfer crosses the clocks, and the script fails and names
it. The listen run of the bench failed it three times, each time because
its stimulus or its power window depended on when an APB transfer crossed
the clocks or on the first listen's unknown filter history (run power-09);
the run now ties its tone to the dsp_clk count, raises and drops each
carrier request on a fixed phase of 256 cycles, and measures its second
listen.

The three targets are judged on the timed figures, and the summary gives the
zero-delay figures beside them. ``make power`` runs the script with
``--timed`` on the final layout and sign-off's typical parasitics, and then
``scripts/power_breakdown.py`` on both sets of reports. The three states run
side by side, each with its own files.

Clock-tree layouts
~~~~~~~~~~~~~~~~~~

A change to the tree or to the logic is judged before routing.
``make power-cts`` runs the script with ``--stage cts --timed`` on
``build/txdfe/4_cts.def`` and then the breakdown. ``flow/sdf.tcl`` then
writes the SDF from wires estimated on the placement, as no SPEF exists
yet. These figures compare layouts of one stage with each other, and the
routed run is the one to sign against. Note that a change of RTL moves the
whole placement, and the transmit datapaths' glitch power follows the
placement by some 0.5 mW at full load, so a tree's own cost is read from
the breakdown's tree rows rather than from the totals (run tree-01).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` splits each state's power, from the power
tool's report for every instance, into the dsp_clk tree ahead of the unit
clock gates (by branch under the port), the gated tree of each unit, each
unit's flops, clock gates and logic, the hold cells by class, the spare and
tie cells, the SRAM macros and leakage, with the zero-delay and the timed
figure and their difference, the glitch share, in each row. A cell whose
name synthesis kept (``u_<unit>.*``) belongs to its unit. A flat-named cell
is given to a unit by the registers, clock gates, macros and ports that it
lies between, following the combinational cells to both sides; the script
prints the rule in full. It fails when more than 5% of a state stays
unattributed, when the rows and the report's total differ by more than 0.1%,
and on an instance that the netlist lacks. Its last table is the listening
budget: the part of the tree ahead of the gates that feeds only transmit
units, the energy datapath's logic with its glitch share, and the hold cells
that toggle in LISTEN, each in mW and as a share of full load. The figures
of revision 2's baseline are in run power-09.

Revision 2's baseline
~~~~~~~~~~~~~~~~~~~~~

On the baseline layout of revision 2 (runs route-08, signoff-07 and power-09)
the three states read, on the windows that the bench prints, moved to
falling edges:

===============================  ==========================  =============  ========  ============  ================  ===========  =================
State                            Window (ns)                 Zero-delay mW  Timed mW  Glitch share  Zero-delay ratio  Timed ratio  Target
===============================  ==========================  =============  ========  ============  ================  ===========  =================
full load (workload)             160,945.344 to 296,269.344  35.927         49.871    28.0%         100%              100%         reference
carrier held (cw)                236,125.344 to 257,927.544  14.124         21.582    34.6%         39.3%             43.3%        at most 55%: pass
carrier off, listening (listen)  182,251.356 to 247,244.466  5.125          7.425     31.0%         14.3%             14.9%        at most 15%: pass
===============================  ==========================  =============  ========  ============  ================  ===========  =================

Listening passes with 0.1 points in hand on timed activity, and every flop
output toggles as often with delays as without in all three states.
By group (mW, zero-delay and timed), with nothing unattributed:

====================================  =========  ==========  =======  ========  ===========  ============
Group                                 full zero  full timed  CW zero  CW timed  listen zero  listen timed
====================================  =========  ==========  =======  ========  ===========  ============
dsp_clk tree ahead of the unit gates  0.908      0.908       0.908    0.908     0.908        0.908
apb_clk tree                          0.014      0.014       0.014    0.014     0.014        0.014
gated clock tree (all units)          5.024      5.024       1.385    1.385     0.275        0.275
unit flops                            17.310     22.316      7.047    9.749     2.068        3.157
unit clock gates                      0.929      0.932       0.206    0.206     0.196        0.198
unit logic                            10.993     19.929      4.492    9.248     1.576        2.784
hold cells                            0.055      0.055       0.045    0.045     0.075        0.075
spare cells                           0.053      0.053       0.027    0.027     0.013        0.013
SRAM macros                           0.641      0.640       0.000    0.000     0.000        0.000
total                                 35.927     49.871      14.124   21.582    5.125        7.425
====================================  =========  ==========  =======  ========  ===========  ============

Listening in detail (mW; shares of the timed full load of 49.871 mW):

================================================================  =============  ========  =========  =====================
Listening item                                                    Zero-delay mW  Timed mW  Glitch mW  Timed, % of full load
================================================================  =============  ========  =========  =====================
u_energy flops (879)                                              1.300          2.384     1.084      4.78
u_energy logic (5,234 cells)                                      1.526          2.732     1.206      5.48
u_energy gated tree and clock gates                               0.315          0.317     0.002      0.64
dsp_clk tree, transmit-only branches (15 buffers)                 0.185          0.185     0          0.37
dsp_clk tree, branches that also feed running units (44 buffers)  0.723          0.723     0          1.45
hold cells, ADC inputs (89, all toggle)                           0.070          0.070     0.000      0.14
u_adc_port, u_sched, u_regs                                       0.627          0.628     0.001      1.26
================================================================  =============  ========  =========  =====================

The recovery of listening keeps the bar of 15% and aims at 13.5% (1.5 points
in hand), about 0.69 mW less. The budget of each candidate:

====================================================================================================================  =============================================  ===========================
Candidate fix of listening                                                                                            Budget (mW)                                    Points of full load (timed)
====================================================================================================================  =============================================  ===========================
(a) region gate near the root on the transmit-only branches, less the buffers that balance the branches left running  at most 0.185 gross; about 0.1 net (estimate)  0.2 to 0.37
(b) the energy datapath's glitches (flops' D pins and logic)                                                          2.29 in all; half of it is 1.15                2.3 (for half)
(b') the energy datapath's zero-delay logic (operand gating of the shared multiplier)                                 part of 1.526                                  not estimated
(c) hold cells by class toggling in LISTEN (ADC inputs)                                                               at most 0.070                                  0.14
====================================================================================================================  =============================================  ===========================

Only the energy datapath's glitch power can carry the aim; the region gate
and the hold cells give at most 0.25 mW together.

Release 2.0
~~~~~~~~~~~

The recovery's candidates were judged on clock-tree layouts (runs tree-01
and energy-01, and section Region gate in the layout). On the routed layout
of release 2.0 the timed figures are 50.244 mW at full load, 43.7%
in CW and 12.2% in listening (run power-10). Full load is 0.373 mW above
step 1's 49.871 mW, nearly all of it in the clock: the listening branch and
the region gate's trunk draw 1.266 mW at full load where step 1's single
tree ahead of the gates drew 0.908 mW.

Gating share
~~~~~~~~~~~~

``scripts/gating_share.py`` counts the flip-flops of the DEF, which are the
Liberty cells with an ``ff`` group, scan flops included. A flop counts as gated
when the net on its clock pin, followed back through buffers, inverters and
delay cells, is driven by a cell marked ``clock_gating_integrated_cell``. A flop
reached from a port or from other logic counts as ungated. The script also
lists the ungated flops by unit, so that a miss points at its source.

On the first placed layout 8,202 of 8,409 flip-flops (97.5%) sit behind 259
gates. Most of the rest are in ``u_sched``, which runs in every state.

Power-state rules
~~~~~~~~~~~~~~~~~

A unit that is clocked, or a macro that is accessed, in a state where the
specification stops it may draw too little to move a ratio, and the testbench
cannot see it from the ports. Before each trace goes to the power tool,
``scripts/state_rules.py`` therefore checks it against the power states of
the specification. It looks up A_MEN of each SRAM macro and GCLK of each unit's
clock gate by instance and pin name in the simulated netlist, finds them in the
trace, and counts their toggles, rising edges and time high inside the window.
The rules, the figures on the route-04 layout and the inputs it was seen to
fail on are given in the verification document. The summary lists every pin
with its toggles and time high in each run. A broken rule is a miss, and a pin
missing from the netlist or the trace is an error.

``--rules-only`` runs the simulations and the rules but neither the power tool
nor the gating share, in about 20 minutes on the route-04 layout. With it,
``--netlist`` simulates a given netlist in place of the one written from the
layout, which is how the check was tried on altered copies.

Running
~~~~~~~

The flow calls the script from the repository root::

  python3 scripts/power.py --stage place
  python3 scripts/power.py --stage cts --timed
  python3 scripts/power.py --stage route

The placed stage reads ``build/txdfe/3_place.def`` and the clock-tree stage
``build/txdfe/4_cts.def``, both with estimated wires. The routed stage reads
``build/txdfe/6_final.def`` and ``build/txdfe/6_final.spef``, and ``--def`` and
``--spef`` can point elsewhere. The simulator, the power tool and the cell-model
writer are taken from ``POWER_VERILATE``, ``POWER_OPENROAD`` and
``POWER_YOSYS``, which the Makefile sets from the tool settings in ``tools/``.

The script writes ``build/txdfe/power/summary.txt``, with one row per state and
one per unit, and its figures as JSON beside it. The spare cells (instances
named ``spare_*``) have a row of their own in the unit table, the gating
share is also given without the spare flops, and a state rule holds every
spare clock gate's GCLK idle in all three states. Work files, logs and the power
reports of each run are in ``build/txdfe/power/STAGE/``.

On the layout of a metal-only change, ``--opened-spare-gates GROUP`` names the
groups whose spare gate the change opened. Their GCLK gets a row of its own,
listed with its toggles and not judged, because it passes its source gate's
edges, and the rule holds every other spare gate idle. Release 1.2 ran the
script so on its layout with ``spare_g23`` opened (run power-08).

===========  =================================================================
Exit status  Meaning
===========  =================================================================
0            every ratio, the gating share and every power-state rule are met
1            at least one target or rule is missed; the summary names it
2            a figure could not be computed: a missing input, a failed tool
             or bench run, an empty trace, low annotation, an unreadable
             report, or a rule's pin missing from the netlist or the trace
===========  =================================================================

A bench run that does not end in ``BENCH PASS`` on the netlist is an error,
because its activity is not the intended state.
