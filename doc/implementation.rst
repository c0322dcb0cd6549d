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
the pins, with a port buffer after each. The one other cell allowed on that
path is a delay cell between the register and its port buffer, where the
shift mode's hold needs one: there it acts on the port alone, and its delay
counts against the DAC budget. The port buffers themselves are never sized
up into delay cells. The ADC input gains L instead, and has about 3.5 ns
plus the tree's latency.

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
  with sg13g2_slgcp_1, whose test enable the scan swap joins to scan_en, with
  at most eight register bits behind one (section Mask filter's gates);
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

Mask filter's gates
~~~~~~~~~~~~~~~~~~~

Left to cost and drive, synthesis put the mask filter's 1,024 history
flops, which shift on one enable about once in 32 cycles, behind 235 gates
of five. Every one of those gates is a sink of ``u_mask_fir.u_gate``'s tree,
which runs in every cycle at full load, and draws about 2.5 uW at its clock
pin whether it opens or not. With at most eight bits behind a gate the
history takes 128 gates, the unit's always-running tree 191 sinks in place
of 278 and 37 to 45 buffers in place of 65, and its gated trees 0.924 mW at
full load against 1.241 on release 2.1 (run tree-03). The limit applies to
every inferred gate, so the design's inferred gates went from 453 to 269;
the flops behind gates are the same.

Equivalence
~~~~~~~~~~~

The placed netlist, after the scan swap, is proved equal to the RTL with
scan_en held at 0 and scan_out left out on both sides. With two clocks the
check leaves glitches and crossings to the crossing check. Only a proof
passes.

Clock tree by power state
-------------------------

Release 2.0 clocked the transmit units from one region gate,
``u_tx_gate``, fixed beside the dsp_clk pin and enabled by each unit's clock
request, so that in OFF and LISTEN only a branch to the energy detector, the
ADC port, the scheduler, the register file, the reset unit and the
encoder's phase counter ran (runs region-01 and tree-01; ``make
region-proof`` proved on the RTL that no register below the gate changed
while it was shut). Listening fell by 0.34 mW of tree, but at full load the
gate's trunk and the branch beside it drew 1.266 mW where one tree had drawn
0.908 mW, the longer insertion (2.105 ns at the slow corner) cost the DAC
output a nanosecond of setup, and the routing stage padded 244
register-to-register paths (runs power-10, dac-01, hold-01).

Release 2.1 took two designs to routed layouts and chose between them by
their clock network and hold cells at full load against step 1's 5.987 mW
(runs tree-02, route-10, power-11):

- The placed set kept the gate and placed the listening set by power state.
  The energy detector was held in a region of the south band above the
  capture buffer (780.0 x 272.2 um, sized from its 106,500 um2 of cells at
  52%), the 20 gates of the set that are open at most 1.25% of the cycles in
  every state were fixed by the clock pin (run gate-01), and the encoder's
  phase counter went into the detector's region, the cheaper of the two
  forms. Its listening branch kept 61 cells, since it is balanced against
  the trunk and the scheduler's and register file's 50 ungated flops stay
  by their loads, and the displaced transmit units' trees grew: 6.386 mW.
- The fallback, the design without the gate (release 2.0's RTL before it,
  with the detector's four changes), drew 6.082 mW on its first layout.
  Nearly all of its gated trees' excess over step 1 was in the NCO: each
  CORDIC stage gate also clocks one bit of the mode line, a shift register
  whose bits load only one another, which the placer packs at the
  pipeline's start. ``flow/clock_followers.tcl`` now moves those bits to the
  centre of their gate's other flops after the timed pass (setting
  ``clock_followers``), and the NCO's trees fell from 1.193 to 1.005 mW.
  That layout needed two sites of padding on every ``a22oi`` to route
  (section Global routing gate) and drew 6.024 mW.

Neither met 5.987 mW, so the rule took the lowest rows that meet every
limit: the fallback with the mode line by its stages, 0.037 mW over step 1,
full load 49.647 mW against step 1's 49.871 and listening 13.2% (run
power-11). The region gate, the clock requests, ``flow/region_gate.tcl``
and the region proof left the project with it (commit a30fdf4).

On release 2.4's layout sign-off reads a mean dsp_clk arrival of 1.612 ns at
the slow corner (1.572 ns in release 2.3, 1.618 ns in release 2.2, 1.713 ns
in release 2.1, 2.105 ns in release 2.0, 1.579 ns in the first step), every
port register within 0.116 ns of it, and a largest clock slew of 118.90 ps
at the typical corner (run signoff-13).

Layout
------

The flow's stages are described in the specification (section Floorplan,
power grid, clock tree and scan). This section covers what revision 2 and
releases 2.2 to 2.4 changed in them. Figures name their release or run;
release 2.4's final layout is run route-13.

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
On release 2.4's layout every view reads back, with the worst hold +0.054 ns
at the fast corner in both modes (run route-13). Its ADC inputs, whose
registers now sit at the pins, carry four delay cells each (run port-01),
where release 2.1 had 118 hold buffers, step 1 85 and release 2.0 123.

Global routing gate
~~~~~~~~~~~~~~~~~~~

Detailed routing starts only when the global router's final congestion
report shows no gcell edge over its tracks on any layer, because an edge
left over becomes a knot of detailed routing violations or a long detour.
The routing stage prints each layer with overflow (FLW-0037) and stops with
FLW-0038, and it stops with FLW-0036 when the report's total line can't be
read.

The gate stopped the flow three times, each time on one Metal2 edge a
track over its adjusted capacity among rows of ``sg13g2_a22oi_1`` cells,
whose four inputs need Metal2 access within 2.4 um: in the channel filter's
history read terms on release 2.0's first layout, in the predistorter's
tap-0 multiplier terms on the first layout without the region gate, and in
the scheduler's terms at (813, 725) um with one site of padding on every
``a22oi`` (run route-10). Before the first global placement every ``a22oi``
now gets two sites of padding on each side (settings ``padded_masters`` and
``padded_sites``), and the placement stage stops with FLW-0624 when it
finds none. Releases 2.1 and 2.2 passed the gate with no overflow.

It stopped a fourth time on revision 3's first layout, again on one Metal2
edge, at (1,342, 851) um among the predistorter's tap-1 multiplier terms
(``a22oi`` and ``o21ai``) and the setup repair's inverters on their read
data, after the repair on the global routes; the first global route had no
edge over. Global routing now keeps 40% of Metal2's tracks instead of 35%
(setting ``routing_adjustment``), 9 tracks an edge instead of 8, and the
layout passed the gate (run route-12). Revision 4's layout passed it with
the same setting (run route-13).

Port registers
~~~~~~~~~~~~~~

The placement stage holds every port register of the controller, DAC, ADC
and APB interfaces beside its pin (``flow/port_registers.tcl``). A register
is found from its port, through buffers and at most one two-input cell (the
synchronous clear of the ADC and scheduler inputs), and placed FIRM at the
free site nearest its pin before the first global placement, so that the
scan stitch and both placement passes see it there. A band of 6 um along
the core edge stays free for the port buffers, which the same script places
after the port buffering, between the register and the pin, and marks
dont_touch with their nets to the pins. On release 2.4 the 127 registers sit
25 to 40 um from their pins on average and 53 um at most (run route-13), as
on releases 2.2 and 2.3, where release 2.1 had the DAC registers 508 um and the ADC
registers 1,047 um away (run port-01). ``make port-registers`` tables them and fails where a dsp_clk
port register is over 100 um from its pin.

Held so, the DAC outputs in shift mode and the ADC and controller inputs
need hold delay of their own. ``repair_port_hold`` (``flow/common.tcl``)
runs before the general hold repair in the clock-tree and routing stages
and puts delay cells between a held port's buffer and its register where
the port's hold is short of the 0.1 ns margin in any scene: a
``dlygate4sd1_1`` before an output's buffer, a ``dlygate4sd3_1`` after an
input's, up to four. On release 2.4 it put one on 24 DAC ports (10 on
release 2.3, 11 on release 2.2), four on each ADC input (which needs about 1.3 ns at the fast
corner with ideal drivers) and one on each of 33 controller inputs. Both
stages print each interface's worst setup and hold per scene (FLW-0022).

Scan successors of the DAC registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan stitch orders each clock's flops along a serpentine of horizontal
bands, so a DAC port register at the east end of a band takes as successor
the first flop of the next band, which can lie far west where that band has
no flop near the edge. The successor's SCD then hangs on the Q that drives
the DAC port: on revision 4's first layout two successors 455 and 458 um
away (x plus y) put 68.6 fF on Q, clock to Q rose to 0.69 and 0.62 ns at
the slow corner against about 0.42 ns, and the DAC output fell to +1.052 ns
(run route-13). The timing ECO stage now finds each DAC port register from
its port and, where its successor's SCD lies more than ``dac_scan_distance``
(60 um) away, places a ``buf_1`` (``dac_scan_buffer_N``) beside the register
for that SCD alone, before its hold repair. On release 2.4 it added four,
for successors 98 to 458 um away; the DAC output then reads +1.184 ns, its
worst port one with a port hold cell (run signoff-13).

Placement by unit
~~~~~~~~~~~~~~~~~

.. image:: ../runs/route-13-units.png
   :width: 600

``make units-picture`` colours the final placement by top-level unit. A
flat-named cell takes the unit that most of its net neighbours have, round
by round, so the logic between a unit's registers takes its colour; clock
tree buffers and spare cells are groups of their own. On release 2.4 (run
route-13), as on releases 2.2 and 2.3, the transmit path runs from the controller pins on the west edge
through the encoder, a strip along the west and north-west, into the mask
filter, which fills the west third. The halfband sits in the south-west
corner and the CIC east of it, so the path turns south there before it
runs east: the halfband has only its 16-bit input and output to hold it,
and the placer pushed it into the corner, as it did on every layout of the
last three releases (north-west, north or south-west). The NCO fills the
middle of the south half and the mixer lies east of it, then the
predistorter fills the east third beside the DAC pins. On the receive side
the ADC registers are at their pins, the capture buffer's logic lies along
the south-east beside its macro, and the energy detector sits in the middle,
about 1,000 um west of the ADC pins: its control and results go to the
scheduler and register file in the north middle, and the east end is the
predistorter's and the capture buffer's.

Hold buffers
~~~~~~~~~~~~

``make hold-buffers`` classes every hold buffer and hold-sized delay cell of
the final layout by the endpoint of its worst hold path, on sign-off's
parasitics, and by the repair that added it. Buffers of a repair that was
taken back, as the routing stage's setup repair can be, no longer count.
Release 2.2 holds 316 hold buffers and 172 delay cells (run route-11),
against 513 and 82 in release 2.1 (run route-10), 837 hold buffers in
release 2.0 and 692 on the first step's layout (run route-08):

====================  ======  ===========  ===========  ===========  =================  =====================
Class                 Step 1  Release 2.0  Release 2.1  Release 2.2  2.2: CTS, GR, ECO  2.2: worst slack (ns)
====================  ======  ===========  ===========  ===========  =================  =====================
SRAM inputs           316     315          300          262 + 15     214, 62, 1         +0.051
ADC inputs            85      123          118          0 + 112      112, 0, 0          +0.445
scan                  175     129          56           45           27, 18, 0          +0.111
crossings             4       6            1            3 + 1        2, 2, 0            +0.163
register to register  75      244          2            6            3, 3, 0            +0.143
other                 37      20           36           0 + 44       44, 0, 0           +0.176
total                 692     837          513          316 + 172    402, 85, 1
====================  ======  ===========  ===========  ===========  =================  =====================

Release 2.4 holds 416 hold buffers and 193 delay cells (run route-13): SRAM
inputs 302 + 23, ADC inputs 0 + 112, scan 64, crossings 7, register to
register 42, other 1 + 58, with a worst hold of +0.054 ns at an SRAM input;
329 of the buffers come from the clock-tree stage's repair and 87 from the
routing stage's. Release 2.3 held 326 and 186 (run route-12): SRAM inputs
264 + 26, ADC inputs 0 + 112, scan 51 + 4, crossings 3 + 1, register to
register 6, other 2 + 43. Why the register-to-register class rose from 6
to 42 on release 2.4 was not traced. Release 2.2's columns give hold buffers and delay cells. The ADC inputs'
112 and the others' 44 are the port hold cells of the clock-tree stage (run
port-01): four ``dlygate4sd3_1`` on each ADC input, one or two on the
controller's ``ctl_cmd_data`` and ``ctl_carrier_on`` inputs and one
``dlygate4sd1_1`` on 11 DAC outputs. Release 2.0's 244
register-to-register buffers padded the dsp_rst_n paths of shift mode,
where test_mode bypasses the reset synchronizer and the input delay on
apb_clk counts from that shallow tree's mean: the region gate's later tree
made those endpoints tight (run hold-01). Global routes read hold 4 to 21
ps optimistic by endpoint class, so the 0.1 ns margin stays for every
class. The SRAM inputs' buffers still come from the macros' own hold time.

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
and energy-01). On the routed layout of release 2.0 the timed figures are 50.244 mW at full load, 43.7%
in CW and 12.2% in listening (run power-10). Full load is 0.373 mW above
step 1's 49.871 mW, nearly all of it in the clock: the listening branch and
the region gate's trunk draw 1.266 mW at full load where step 1's single
tree ahead of the gates drew 0.908 mW.

Release 2.1
~~~~~~~~~~~

Release 2.1's candidates were compared on the clock-tree stage only with a
baseline of that stage (run tree-02) and chosen on their routed layouts
(run power-11; section Clock tree by power state). Release 2.1's layout
draws 49.647 mW at full load on timed activity, 0.224 mW below step 1's
49.871 mW (release 2.0: 50.244 mW), 42.6% in CW and 6.544 mW in listening,
13.2% of full load (step 1 14.9%, release 2.0 12.2%). Its clock network
and hold cells draw 6.024 mW at full load against step 1's 5.987 mW and
release 2.0's 6.613 mW, the lowest of the routed candidates. The timed
runs' timing checks at clock edges before the bench first applies
dsp_rst_n, where the design holds no defined state, are reported apart and
do not fail the run (``scripts/power.py``), and one at a later edge fails
it. The fallback's first layout had four such checks at 4.6 ns,
release 2.1's none.

Release 2.2
~~~~~~~~~~~

Release 2.2's layout draws 49.051 mW at full load on timed activity, 0.596
mW below release 2.1's and 0.820 mW below step 1's, 44.2% in CW and 6.691
mW in listening, 13.6% of full load (run power-12). The mask filter's gated
trees and gate cells draw 0.582 mW less than on release 2.1 (run tree-03).
Its clock network and hold cells draw 6.183 mW, over step 1's 5.987 mW,
because the NCO's gated trees drew 1.539 mW on this placement against
1.005 to 1.193 mW on the layouts before: the tree builder built their ten
CORDIC stage subtrees of buf_8 where it had used buf_2. Listening rose by
0.147 mW, 0.047 mW of it in the ADC registers, which now drive the ADC bus
from the pins to the energy detector.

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

Open items
----------

Release 2.4 completes the specification, the interface, the integration
notes and the design review's table (H1 to H5, J1 to J3, K1 to K5 and L1 to
L5 covered, with the misses below). The reference model and the RTL are
bit-exact with each other. The testbench passes its eleven runs, and passes
in the three timed runs on the final netlist too. Both modes are
constrained. The flow runs from synthesis through the pins of the table, the
port registers held at their pins, the spare cells, the metal revision's
pairs, scan stitching, the clock tree, routing and the timing ECO stage to
GDS at the frozen outline, timing with sign-off's cell Liberty in every
stage. Every check of the sign-off passes, and so do the own scripts (scan
shift, reset from X, latencies, utilization, pins, port registers, metal
revision, hold buffers, power and power-state rules), the views with their
read-back and the metal revision drill.

These stay open on release 2.4:

* The DAC output has +1.184 ns of setup at the slow corner, 16 ps under the
  aim of +1.2 ns (run signoff-13; +1.280 ns on release 2.3). Its worst
  ports carry a port hold cell (``dlygate4sd1_1``, 0.265 ns) between Q and
  the port buffer, now on 24 of the 28 DAC ports against 10 on release 2.3,
  and their registers' clock arrives 67 ps after the mean arrival (run
  route-13). Why the clock-tree stage's port hold repair needed more cells
  on this layout was not traced.
* Listening takes 13.55% of full load (6.608 mW), over the aim of 13.5%
  that release 2.2 kept against release 2.1 by 0.025 mW, and inside the
  specification's 15% (run power-14; 13.75% on release 2.3).
* The flow does not keep the clock-tree stage's setup repair off the
  chains' end gates. On release 2.2 it rebuilt chain 1's ``scan_out`` gate
  as ``remap16017`` (the same AND with test_mode on the same site), which
  the own scan shift check follows by the gate's test_mode input; on
  releases 2.3 and 2.4 every end gate kept its name. Marking them
  dont_touch changes the layout and was not tried.
* The scan stitch still gives DAC registers far successors (98 to 458 um on
  release 2.4); the ECO stage's buffers keep them off the port path (run
  route-13), but the stitch itself does not avoid them, and the other
  interfaces' port registers are not checked for it.
* The halfband sits in the south-west corner on release 2.4 as on releases
  2.2 and 2.3, and in another corner on each earlier layout, away from the mask
  filter that feeds it (section Placement by unit).
* Sign-off runs the kit's main DRC deck alone and density is not checked
  (the integration notes, section Estimates and what was not checked).
* Hold at the fast corner has 54 ps in hand (+0.054 ns, run signoff-13),
  the timing ECO stage's margin.
* The bench cannot see the surviving mutant that changes only power (LUT
  0's A_MEN held high), which the power script's state rules catch on a
  netlist. Two control mutants survive (run signoff-13), with the arguments
  in the verification document, section Coverage.
* The block is about 1.9 times the planned 31,000 placed cells (58,600 on
  run route-13). The predistorter's multipliers and the NCO's CORDIC are
  its largest units.
* The RTL check's random cycles, the SRAMs as black boxes in LVS and DRC,
  the IR drop on ideal supplies with the one-feed figure calculated, and
  the SRAMs' power from their Liberty views are estimates, described in the
  integration notes, section Estimates and what was not checked.
* Timing checks of the timed power runs before the first reset are
  reported apart (section Release 2.1).
* The design is flat, one level named ``txdfe``, so flat timing across a
  hierarchy does not apply. The SDC sets no ``set_max_transition
  -clock_path``, so no own clock-pin slew script applies, and sign-off's
  clocks check reads the slew at every register clock pin.

Repository
----------

====================  ===========================================================
Path                  Contents
====================  ===========================================================
``rtl/``              the RTL, one module per file, with SRAMs, clock gates,
                      synchronizers and the metal revision's tie cells behind
                      wrappers
``tb/``               the self-checking top-level testbench, and ``tb/pending``,
                      the one list of open sign-off items
``model/``            the bit-exact cycle model of the dsp_clk domain
``tests/``            ``gen_cases.py`` and the stimulus and expected vectors it
                      writes into ``tests/cases/``, and a unit bench of the host
                      interface
``constraints/``      one SDC per timing mode (``func``, ``shift``) and the
                      clock-crossing bounds
``flow/``             the layout stages: floorplan, macros, pins from the pin
                      table (``flow/pin_table.tsv``), grid, scan, placement,
                      spare cells, the metal revision's pairs, the NCO's mode
                      line by its stage gates, clock tree, routing, timing ECO,
                      metal-only changes, SDF, timer correlation, GDS
``scripts/``          the project's own checks: floorplan and scan targets,
                      macro-input drivers, scan shift, reset from X, latencies,
                      utilization, the pin table and pin check, the metal
                      revision table, power on zero-delay and timed activity,
                      gating share and power-state rules, where the power goes,
                      each gate's open share, the hold-buffer table and the hold
                      paths by unit, the DAC output's path by piece, DEF wiring
                      comparison, timer correlation
``signoff/``          the sign-off configuration (``txdfe.toml``), the drill's
                      (``txdfe_drill.toml``) and the specification's locked
                      limits
``eco/``              the metal revision drill's RTL patch and its two change
                      lists; ``eco/eco1/``, release 1.2's change eco1 as it
                      ran at 9b67ef1, kept outside the build and CI
``doc/``              specification, interface, integration notes, unit
                      interfaces, implementation, verification, design review
``runs/``             the runs table, a record of each run that decided
                      something, pictures and report excerpts
``tools/``            every command line of the tools that the flow uses, and
                      its README with their versions and the step each runs
====================  ===========================================================

Make targets
~~~~~~~~~~~~

Every target writes under ``build/``, which may be a link to a scratch
folder, and the Makefile creates what it needs there. The drill and the
timer correlation need a sign-off run on the layout.

===========================  =====================================================
Target                       What it runs
===========================  =====================================================
``make check``               the test command: the sign-off's lock, design and
                             bench checks, synthesis, the floorplan and global
                             placement with their checks (unconstrained
                             endpoints, constraints that match nothing, illegal
                             macros, unconnected supplies), the floorplan and
                             scan target script, the macro-input driver script,
                             equivalence of the placed netlist with the RTL, the
                             early sign-off on the placed layout in both modes,
                             and the coverage (at least 90% of lines and
                             branches) and mutant checks
``make signoff``             every stage to GDS, the whole sign-off, ``make
                             own-checks`` and ``make views`` (integration notes,
                             section Rebuilding a release)
``make power``               the three power states on zero-delay and timed
                             activity side by side, and where the power goes (32
                             minutes at four threads in run power-10)
``make power-cts``           the same on the clock-tree layout with estimated
                             wires, to judge a change before routing
``make drill``               the metal revision drill in ``build/drill``
``make timing-correlation``  the flow's final timing against sign-off's
``make eco``                 the flow up to the timing ECO stage, whose changed
                             cells are tabled in ``build/txdfe/6_eco_cells.txt``
``make hold-buffers``        the hold buffers by endpoint class and stage
``make picture``             the layout and its spare groups
``make hold-paths``          the register-to-register hold buffers by the units
                             of their flops
``make dac-trace``           the DAC outputs' worst paths piece by piece
``make port-registers``      the port registers and buffers with their distances
                             to the pins; fails where a dsp_clk port register is
                             over 100 um from its pin (in ``make own-checks``)
``make gate-trees``          the mask filter's clock gates: sinks' spread, tree
                             cells and wire, the subtree's power, flops set apart
``make units-picture``       the placement coloured by top-level unit
``make gate-open``           each dsp_clk gate's open share in the power states
``make drc-extra``           the kit's extra-rule DRC decks, which the sign-off
                             leaves out at this size (11,040 s beside other runs
                             in run drc-06)
===========================  =====================================================
