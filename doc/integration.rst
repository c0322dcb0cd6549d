txdfe integration
=================

``txdfe`` is the transmit digital front end of the reader. It takes command
words from the protocol controller on its west edge, drives 14-bit I/Q
samples into the DAC on its east edge at 133 MHz, takes the feedback ADC's
samples back on the same edge, and is set up by a host over APB3 on its north
edge. It is delivered as one flat hard block on IHP SG13G2 with four SRAM
macros. Synthesis gives 50,454 cells, and the layout holds 58,600 placed
cells, fill aside, of which 812 are spare cells and 16 the tie cells of the
metal revision (run route-13). Its wiring uses Metal1 to TopMetal1, and
TopMetal2 is left to the chip. The functions behind the ports are given in
the interface document.

These notes describe release 2.4, revision 4, the layout of commit afdb0ff
(run route-13), signed off with ``--record`` in run signoff-13 and with
``--release`` in run release-2.4. It is release 2.3's design with one
function repair in the RTL (see Revisions and what the chip team takes),
with the same pins, outline, port registers and scan architecture. The
flow's timing ECO stage now puts a buffer between a DAC port register and a
scan successor more than 60 um away (four on this layout). Every release and its commit are listed under
Releases. Every figure names the run it comes from, and one of an earlier
release says so. Run route-08, called step 1, is the first layout of
revision 2.

Hand-off views
--------------

``make views`` writes the views of the routed layout into
``build/txdfe/views/``, and ``make signoff`` writes them too after the
sign-off. The target reads every view back with the tool that uses it and
only then writes ``views.ok``. The views are build products and are not kept
in git, so the chip team builds them with the target from the layout that was
signed off. On release 2.4's layout every view reads back (run route-13).

=========================================  ==========================================
View                                       Contents
=========================================  ==========================================
``txdfe.gds``                              layout with the kit's cell and SRAM
                                           layouts, pins with their labels
``txdfe.lef``                              abstract: outline, signal pins, VDD and
                                           VSS straps on TopMetal1, obstructions
                                           on Metal1 to TopMetal1
``txdfe.v``                                netlist without supplies or fill cells
``txdfe_pwr.v``                            the same netlist with VDD and VSS
``txdfe_slow_1p08V_125C.spef``             parasitics at the slow corner
``txdfe_typ_1p20V_25C.spef``               parasitics at the typical corner
``txdfe_fast_1p32V_m40C.spef``             parasitics at the fast corner
``txdfe_func.sdc``                         constraints in functional mode
``txdfe_shift.sdc``                        constraints in scan shift
``txdfe_func_slow_1p08V_125C.lib``         timing model, functional, slow
``txdfe_func_typ_1p20V_25C.lib``           timing model, functional, typical
``txdfe_func_fast_1p32V_m40C.lib``         timing model, functional, fast
``txdfe_shift_slow_1p08V_125C.lib``        timing model, shift, slow
``txdfe_shift_fast_1p32V_m40C.lib``        timing model, shift, fast
=========================================  ==========================================

In the written SDC a budget that counts from the mean clock arrival (see
Clocks) is tied to the clock pin of one register that is clocked near the
mean, by ``-reference_pin``. The SDC leaves out the port drivers, because
the chip's own cells drive the ports, so the views and their read-back
assume ideal drivers.

The timing models give every pin of the LEF. A functional model holds 359
arc sets (130 clock to output, 112 setup, 109 hold and 8 for the clocks'
width, period and minimum and maximum tree path), and a shift model 398
(146, 122, 122 and the same 8). Release 2.4's models read back as follows
(run route-13):

======================================  ========  ================  ===================
Model                                   Arc sets  Clock to output   Pins without arcs
                                                  (ns)
======================================  ========  ================  ===================
``txdfe_func_slow_1p08V_125C.lib``      359       0.847 to 2.475    20
``txdfe_func_typ_1p20V_25C.lib``        359       0.522 to 1.526    20
``txdfe_func_fast_1p32V_m40C.lib``      359       0.337 to 0.983    20
``txdfe_shift_slow_1p08V_125C.lib``     398       0.847 to 3.731    3
``txdfe_shift_fast_1p32V_m40C.lib``     398       0.337 to 1.418    3
======================================  ========  ================  ===================

The read-back links ``txdfe.v`` with each corner's SPEF and each mode's SDC,
finds every driver annotated, and reads these worst slacks (run route-13):

=====  ==================  ===========  ==========  ============
Mode   Corner              Ports timed  Setup (ns)  Hold (ns)
=====  ==================  ===========  ==========  ============
func   slow_1p08V_125C     176          +0.668      +0.200
func   typ_1p20V_25C       176          +2.291      +0.111
func   fast_1p32V_m40C     176          +2.754      +0.054
shift  slow_1p08V_125C     193          +6.267      +0.200
shift  typ_1p20V_25C       193          +6.760      +0.111
shift  fast_1p32V_m40C     193          +7.033      +0.054
=====  ==================  ===========  ==========  ============

On the same layout the GDS view has 265 cells and no shape on TopMetal2
(GDS layer 134), both netlists hold 58,604 instances and equal the routed
layout without its fill cells, and the LEF has the outline, the 198 signal
pins on Metal2 and Metal3 at the edge, 25 VDD and 26 VSS straps on
TopMetal1 and obstructions on Metal1 to TopMetal1 (run route-13).

Outline and orientation
-----------------------

The block is placed in R0 with its long axis west to east, so that the
transmit data flow runs from the controller on the west edge to the DAC on the
east edge. The outline has been frozen since the RTL freeze. Its origin is the
lower-left corner of the die, and every coordinate in these notes is in that
frame. The core is surrounded by a margin for pin access, and there is no
power ring (the specification, section Outline).

====================  ==========================================
Figure                Value
====================  ==========================================
Die                   1,949.76 x 1,232.28 um (2,402,650 um2)
Core                  1,930.56 x 1,209.60 um, lower left at
                      (9.60, 11.34)
Margin, west, east    9.6 um (20 sites)
Margin, south, north  11.34 um (3 rows)
Orientation           R0, long axis west to east
Origin                lower-left corner of the die
====================  ==========================================

The SRAMs line the north and south edges of the core with their pins towards
the centre: the edge table in the north-west, LUT 0 in the north-east, and the
capture buffer and LUT 1 in the south. The positions are those of the
specification, section Macros, and the macros of release 2.4 stand there, as
those of releases 1.1 to 2.3 did (run route-13).

========================================  =========  ======  =====================  ================
Instance                                  Size       Orient  Lower left (um)        Outline (um)
========================================  =========  ======  =====================  ================
``u_encoder/u_edge_ram/u_macro``          256x32     R0      (9.60, 1,099.98)       416.64 x 118.78
``u_predist/g_tap[0]/u_lut/u_macro``      256x32     R0      (1,523.52, 1,099.98)   416.64 x 118.78
``u_capture/u_cap_ram/u_macro``           256x64     MX      (698.88, 11.34)        784.48 x 118.78
``u_predist/g_tap[1]/u_lut/u_macro``      256x32     MX      (1,523.52, 11.34)      416.64 x 118.78
========================================  =========  ======  =====================  ================

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip
places nothing inside it and crosses it on TopMetal2 alone. The 20 um halo
around each macro, in which no cell is placed, lies inside the core and needs
nothing from the chip.

Pins
----

The 198 signal pins sit on the die edge. Pins on the north and south edges are
vertical Metal2 shapes of 0.20 x 0.72 um at a pitch of 1.26 um, and pins on the
east and west edges horizontal Metal3 shapes of 0.72 x 0.20 um at a pitch of
1.44 um. Each group is in name and bus order, from south to north on the side
edges and from west to east on the others (``adc_i[0]`` is the lowest pin on
the east edge).

The pin-out is fixed, because the chip routes to it and the DAC and ADC macro
abuts the east edge. Release 1.2, a metal-only change of release 1.1, kept
release 1.1's pins, and revision 2 has the same pin-out as both, every signal
pin on the same layer with the same rectangle. The reference is the pin table
``flow/pin_table.tsv``, which is generated from release 1.2's routed layout
(commit 9b67ef1) and gives each pin's name, direction, layer, rectangle in
die coordinates and edge. The floorplan places every pin from it and fixes
it, so no later stage moves a pin, and ``make views`` and ``make own-checks``
fail when the abstract or the final layout differs from it by a database
unit. The LEF of a delivered layout therefore gives the same rectangles as
the table.

=====  ==============================  ====  ======  ============================
Edge   Ports                           Pins  Layer   Releases 1.1 and 1.2 and
                                                     revision 2 (um)
=====  ==============================  ====  ======  ============================
west   ``ctl_*``                       37    Metal3  y 534.62 to 586.66
east   ``dac_i``, ``dac_q``            28    Metal3  y 723.26 to 762.34
east   ``dsp_clk``, ``dsp_rst_n``      2     Metal3  y 659.90 to 661.54
east   ``adc_i``, ``adc_q``            28    Metal3  y 177.50 to 216.58
north  ``apb_clk``, ``apb_rst_n``,     85    Metal2  x 776.48 to 882.52
       ``apb_p*``
south  ``test_mode``, ``scan_en``,     18    Metal2  x 632.84 to 654.46
       ``scan_in``, ``scan_out``
=====  ==============================  ====  ======  ============================

The supply pins are described under Supplies.

DAC and ADC abutment
--------------------

The DAC and feedback ADC macro abuts the east edge. The DAC pins take the
upper part of the edge's band, dsp_clk and dsp_rst_n the middle and the ADC
pins the lower part. The analog macro's pins must line up with the block's
Metal3 pins at the same heights, so that each net closes by abutment or by a
short straight wire. These are ``dac_*`` at y 723.26 to 762.34 um,
``dsp_clk`` at 659.90 to 660.10 um, ``dsp_rst_n`` at 661.34 to 661.54 um and
``adc_*`` at y 177.50 to 216.58 um, in releases 1.1 and 1.2 and in revision 2
alike, so an analog macro drawn for the releases abuts revision 2 as it is.

The DAC and ADC ports are timed against dsp_clk at the block's pin, because
that is the clock the converters see. The analog side must therefore clock
its converters from the same net. Any delay between the block's dsp_clk pin
and the converters' clock comes out of the budgets below.

==================  ==========================================================
Item                What the analog side provides
==================  ==========================================================
dsp_clk             133 MHz (7.518 ns) at the block's pin, driven at least
                    like ``sg13g2_buf_8``, with its jitter inside the 0.226 ns
                    setup uncertainty that it shares with the block's tree
``dac_i``,          sampled on the rising edge at the pin, with a setup time of
``dac_q``           at most 3.4 ns and a hold time of at most 0 ns, both
                    referred to the pin, and at most 50 fF of load on each pin
``adc_i``,          changing no earlier than the rising edge at the pin
``adc_q``           (minimum delay 0 ns) and valid at most 3.8 ns after it,
                    driven at least like ``sg13g2_buf_2``
format              two's complement Q1.13 on both ports
==================  ==========================================================

The table gives the slack on the converter ports, on top of the budgets
above. Where sign-off names no converter port, the table gives the bound
that the worst path of that kind sets. The ADC hold row is release 2.1's and
was not read again.

=====================  =================  ====================================  ==================
Ports                  Check              Slack                                 Release (run)
=====================  =================  ====================================  ==================
``dac_i``, ``dac_q``   setup, slow        +1.184 ns on ``dac_i[12]``            2.4 (signoff-13)
``dac_i``, ``dac_q``   hold, shift, fast  at least +0.125 ns (the worst         2.4 (signoff-13)
                                          output hold is on ``apb_pslverr``)
``dac_i``, ``dac_q``   hold, func, fast   at least +0.125 ns (the same)         2.4 (signoff-13)
``adc_i``, ``adc_q``   setup, slow        at least +0.669 ns (the worst         2.4 (signoff-13)
                                          register setup)
``adc_i``, ``adc_q``   hold, fast         +0.544 ns, with the SDC's             2.1 (signoff-09)
                                          ``sg13g2_buf_2`` drivers
=====================  =================  ====================================  ==================

The DAC's 3.4 ns budget limits the block's insertion delay to about 2.5 ns
(the specification, section Clock tree). Release 2.4's mean arrival of
1.612 ns at the slow corner leaves the DAC output +1.184 ns (run
signoff-13), 16 ps under the aim of +1.2 ns. Its DAC registers sit within
50 um of their pins (``make port-registers``, run route-13), and the one
cell between register and port buffer is a ``dlygate4sd1_1`` on 24 of the
28 DAC ports (10 on release 2.3), which the clock-tree stage's port hold
repair put there for the shift mode's hold. On the worst path the
register's clock arrives at 1.680 ns, the port buffer takes 0.338 ns and the
delay cell 0.265 ns (the DAC output trace on signoff-13's parasitics, run
route-13). Why the repair needed more delay cells on this layout was not
traced. Four DAC registers drive their scan successor through a buffer of
the ECO stage's (see Scan), which keeps the scan wire off the port path.

Release 2.3, at 1.572 ns, left the DAC output +1.280 ns (run signoff-11).
The earlier layouts had less margin. Release 2.2, at 1.618 ns, left the
DAC output +1.211 ns. Release 2.1, at 1.713 ns, left the
DAC output +0.844 ns, release 2.0 with its region gate had 2.105 ns and
+0.212 ns, and the first layout of revision 2 had 1.579 ns and +1.204 ns
(runs signoff-09, signoff-08 and signoff-07). On release 2.1's placement
the DAC registers sat some 530 um from the pins, which took about 0.5 ns
of the margin (run dac-01), and the port buffer of its worst path took
0.642 ns (run dac-02).

For the ADC's minimum delay of 0 ns the block pads its ADC inputs itself, so
the analog side adds no delay for hold. On release 2.4, as on releases 2.2
and 2.3, each ADC input carries four ``dlygate4sd3_1`` between its port
buffer and its register, 112 delay cells in all (run route-13, ``make
hold-buffers``), where
release 2.1 had 118 hold buffers and 26 delay cells (run route-10). The
layout repairs that hold for the SDC's drivers and for ideal ones as well.
The views' read-back meets hold at the fast corner with ideal drivers on
every input, with +0.054 ns in both modes (run route-13), and sign-off's
worst hold in the block is +0.054 ns at an SRAM data input (LUT 1's
``A_DIN[5]``, run signoff-13). The ADC macro's outputs therefore need no minimum strength for
hold, and the chip's timing with the macro's own driver only adds to that
margin.

Clocks
------

dsp_clk runs at 133 MHz (7.518 ns) and enters on the east edge, apb_clk at
50 MHz (20 ns) on the north edge. The two are asynchronous to each other,
and the block has no generated clock. The table gives the mean clock arrival
at the registers in functional mode and how far the registers on port paths
lie from it, as sign-off's clocks check reads them (run signoff-13). The
timing models give each clock's minimum and
maximum tree path as arcs of their own.

=======  =======  =================  ======================  ================
Clock    Corner   Mean arrival (ns)  Port registers from     Release (run)
                                     the mean (ns)
=======  =======  =================  ======================  ================
dsp_clk  slow     1.612              0.116                   2.4 (signoff-13)
dsp_clk  typical  1.019              0.081                   2.4 (signoff-13)
dsp_clk  fast     0.676              0.057                   2.4 (signoff-13)
apb_clk  slow     0.484              0.100                   2.4 (signoff-13)
apb_clk  typical  0.306              0.071                   2.4 (signoff-13)
apb_clk  fast     0.204              0.054                   2.4 (signoff-13)
=======  =======  =================  ======================  ================

Every dsp_clk unit hangs on one tree from the pin, as before release 2.0,
whose region gate for the transmit units release 2.1 took out again (the
specification, section Clock tree). On release 2.4 the largest clock slew
at a register is 118.90 ps at the typical corner (run signoff-13). In shift
every dsp_clk register lies within 0.172 ns of the mean at the slow corner
(run signoff-13).

The controller and host ports are timed from the mean clock arrival at the
block's registers, so the chip's tree should clock the protocol controller and
the APB master about as late as the registers inside the block. The DAC and ADC
ports are timed from the clock at the pin, so the block's insertion delay
counts against their budgets. Minimum delays are 0 ns on every port. The
budgets are from the implementation document, section Port budgets.

==================  ===========  ==========  ===========  ===================
Ports               Clock        Input (ns)  Output (ns)  Timed against
==================  ===========  ==========  ===========  ===================
``ctl_*``           dsp_clk      3.0         3.0          mean clock arrival
``apb_p*``          apb_clk      9.0         9.0          mean clock arrival
``adc_*``           dsp_clk      3.8                      clock at the pin
``dac_*``           dsp_clk                  3.4          clock at the pin
every port, shift   both         16.0        16.0         mean clock arrival
==================  ===========  ==========  ===========  ===================

In scan shift both clocks run at 25 MHz (40 ns) from the tester. The
functional models carry no timing arcs on ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out``, which the functional mode holds still, nor on
``apb_paddr[1:0]``, which the block does not read. The shift models time the
scan ports and ``scan_en``.

Resets
------

Each clock domain has its own active-low reset. A reset may assert at any time,
without a timing relation to either clock, and its release is synchronized
inside the block. In the functional constraints both reset ports reach only
synchronizers, so the chip's reset nets need no timing against the clocks.

==========  =====================================  ============================
Reset       Behaviour                              Held low for at least
==========  =====================================  ============================
dsp_rst_n   taken into dsp_clk by a two-flop       16 dsp_clk rising edges and
            synchronizer in assertion and          4 apb_clk rising edges
            release, so the dsp domain resets on
            a clock edge, and seen by the APB
            slave through a second synchronizer
apb_rst_n   clears the APB slave asynchronously,   8 apb_clk rising edges and
            released through a two-flop            16 dsp_clk rising edges
            synchronizer
==========  =====================================  ============================

At power-up both clocks are started, both resets are asserted and held for
these lengths with both clocks running, and then released. The releases may
come in either order (the specification, sections Resets). The lengths assume
that dsp_clk runs during the reset. An APB access that arrives while the dsp
domain is in reset completes at once with PSLVERR and has no effect, so the
host should wait until the slave's synchronizer has seen dsp_rst_n high. From
the third dsp_clk edge after dsp_rst_n falls the DAC port reads zero, and
ctl_cmd_ready stays low while the dsp domain is in reset.

With ``test_mode`` at 1 both reset synchronizers are bypassed, so the tester
drives the resets directly. In shift they are timed as data against the tester
clocks with the 16 ns budget.

Supplies
--------

The supply pins are the TopMetal1 straps of the block's grid. They run upright
over the height of the core, and the LEF gives each one. The straps of
release 2.4 are drawn by the same grid stage as those of releases 1.1 to 2.3,
and its LEF has the same 25 VDD and 26 VSS straps (run route-13).

===========================  ==================================================
Figure                       Value
===========================  ==================================================
Nets                         VDD and VSS, 1.2 V nominal
VDD pins                     25 TopMetal1 straps, 2.6 um wide, left edges at
                             x = 59.7 um and every 75.6 um to 1,874.1 um
VSS pins                     26 TopMetal1 straps, 2.6 um wide, left edges at
                             x = 21.9 um and every 75.6 um to 1,911.9 um
Strap length                 y 11.12 to 1,221.16 um (some VSS straps reach
                             10.71 and 1,221.57 um)
Power, typical, workload,    34.52 mW (run signoff-13)
zero-delay
Power, typical, timed,       48.764 mW, of which CW draws 42.8% and
full load                    listening 13.55% (run power-14)
Static drop on VDD, ideal    0.071% (0.847 mV), at x 1,939 um by the east
supplies at the straps       edge (run signoff-13)
Static drop on VSS, ideal    0.052% (0.626 mV) (run signoff-13)
supplies at the straps
Design drop, one end fed     32.2 mV (2.7%) on the TopMetal1 straps
Design drop, both ends fed   8.0 mV (0.7%) on the straps, under 9 mV (0.7%)
                             for the whole grid
===========================  ==================================================

The chip feeds the straps from TopMetal2 through TopVia2 where a TopMetal2 line
of the same net crosses a strap. TopMetal2 runs west to east in the kit, so
lines that cross the block near its north or south end, or at intervals over
its height, do that. The straps were sized for a feed at one end only, which
keeps the block's drop within 2.7%, and a feed at both ends brings it to 0.7%
(the specification, section Power grid). Those figures assume 150 mW (125 mA),
over four times the power that sign-off measured, so they are upper bounds.
With a feed at one end a strap end carries 6.6 mA at that budget.

For the chip's IR-drop budget we count the block's share as the design figure
of its feed (2.7% at one end, 0.7% at both). Sign-off's figure (0.071% on VDD
for release 2.4, run signoff-13) takes every strap, which is a pin shape over
its whole length, as an ideal supply, so it leaves the drop along the straps
out. Sign-off holds the block to 3% (36 mV) on each net. The drop in the
chip's grid up to the TopVia2 feeds comes on top of the block's share.

TopMetal2 is left to the chip. The block draws nothing on it, and the LEF
leaves it free. The GDS of release 2.4 holds no shape on TopMetal2 (GDS layer
134, run route-13), and on the first layout of revision 2 sign-off found no
net above TopMetal1 (run signoff-07). The
read-back by ``make views`` checks the GDS view for that layer again. The
chip's TopMetal2 lines over the block must keep the kit's rule TM2.bR, which
asks 5 um of space between two lines where at least one is wider than 5 um
and they run side by side for more than 50 um. A VDD and a VSS line wider
than 5 um along the same end of the block are such a pair.

Scan
----

The block has eight full-scan chains, seven on dsp_clk and one on apb_clk.
Their ports are on the south edge, west of the south macros. No chain
crosses a clock domain, so the chains need no lockup latch and the tester
need not pulse the two clocks in phase. The price is a longer shift. The
longest chain makes a pattern take 1,112 shift cycles, where eight balanced
chains of the 7,871 scan flops would take 984.

The chain lengths and spare flops below were read from release 2.4's final
netlist by the scan shift check of ``make own-checks``, which shifted every
chain at its length and traced 7,871 scan flops, 140 of them spares (run
release-2.4). Four DAC port registers pass their chain on through a buffer
of the timing ECO stage beside them (``dac_scan_buffer_0`` to ``_3``),
because the successor that the stitch gave them lies 98 to 458 um away (run
route-13); the chains' order and lengths are the stitch's.

=====  ========  =====  ======  ===============  ================
Chain  Clock     Flops  Spares  Input            Output
=====  ========  =====  ======  ===============  ================
0      dsp_clk   1,111  35      ``scan_in[0]``   ``scan_out[0]``
1      dsp_clk   1,112  0       ``scan_in[1]``   ``scan_out[1]``
2      dsp_clk   1,112  35      ``scan_in[2]``   ``scan_out[2]``
3      dsp_clk   1,112  0       ``scan_in[3]``   ``scan_out[3]``
4      dsp_clk   1,112  35      ``scan_in[4]``   ``scan_out[4]``
5      dsp_clk   1,112  0       ``scan_in[5]``   ``scan_out[5]``
6      dsp_clk   1,112  35      ``scan_in[6]``   ``scan_out[6]``
7      apb_clk   88     0       ``scan_in[7]``   ``scan_out[7]``
=====  ========  =====  ======  ===============  ================

Every layout of revision 2 has the same 7,782 dsp_clk flops and so the
lengths that the placement stage reported on step 1 (run route-08), and
revision 3 has one more (the fold's gain range flag), but each placement
decides how the spares fall into the chains. On step 1 the
chains cut the serpentine through the spare groups, so chains 0 to 6 held
35, 0, 35, 0, 35, 10 and 25 of them (counted along the chains in its final
DEF). On release 2.1's layout the check traced the same 7,870 scan flops
and 140 spares (run route-10).

==============  ====================  ==================================
Port            Functional operation  Scan test
==============  ====================  ==================================
``test_mode``   held at 0             1, which bypasses both reset
                                      synchronizers
``scan_en``     held at 0             1 to shift, 0 to capture, with a
                                      16 ns budget against the tester
                                      clocks
``scan_in``     ignored               chain inputs, 16 ns budget
``scan_out``    held at 0             chain outputs, 16 ns budget
dsp_clk,        133 MHz, 50 MHz       25 MHz each from the tester
apb_clk
==============  ====================  ==================================

Each ``scan_in`` bit reaches its chain through an AND with ``test_mode``, and
each ``scan_out`` bit leaves through another, so with ``test_mode`` at 0 the
scan ports toggle nothing. ``scan_en`` also drives the test enables of the
clock gates, so it must stay at 0 in functional operation. The equivalence and
RTL checks of sign-off compared the design with ``scan_en`` at 0 only. Capture
is timed at the same 25 MHz, and no faster capture clock is constrained.

SRAM macros
-----------

The block holds four single-port SRAM macros of the kit, and the sign-off's
macros check found their LEF, Liberty and model in agreement (run
signoff-07).

========================================  ===================================  ================
Instance                                  Master                               Use
========================================  ===================================  ================
``u_encoder/u_edge_ram/u_macro``          ``RM_IHPSG13_1P_256x32_c2_bm_bist``  edge table
``u_predist/g_tap[0]/u_lut/u_macro``      ``RM_IHPSG13_1P_256x32_c2_bm_bist``  LUT 0
``u_predist/g_tap[1]/u_lut/u_macro``      ``RM_IHPSG13_1P_256x32_c2_bm_bist``  LUT 1
``u_capture/u_cap_ram/u_macro``           ``RM_IHPSG13_1P_256x64_c2_bm_bist``  capture buffer
========================================  ===================================  ================

Each macro sits in a wrapper that ties ``A_DLY`` to 1 and the bit mask
``A_BM`` to all ones. The BIST pins are tied off in the same wrappers, with
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM`` all at 0, so the block has no
BIST access at its pins. The host can write and read back the edge table and
the LUTs and read the capture buffer over APB while the carrier is off (the
interface document, section Registers), and a memory test from the chip has to
go through those windows. The macros' supply pins ``VDD!`` and ``VDDARRAY!``
are joined to VDD and ``VSS!`` to VSS inside the block.

Spare cells and metal-only changes
----------------------------------

Spare groups
~~~~~~~~~~~~

The layout holds 28 groups of spare cells for changes after tape-out that
need new metal masks only. The specification (section Spare cells) gives
their mix and how they are tied. Each group's 29 cells are named
``spare_gNN_*`` and are packed into the rows around the point below, as the
placement stage printed it (lower left of the die as origin, run route-08,
whose record draws them). Each later layout, release 2.4's included, places
the groups by the same rule on its own placement, so a change takes their
exact places, and the unit each takes its clock from, from the release's
final DEF. The centre of each group's cells in the final DEF lies within
5 um of its point. Each group's flops are clocked through its own
spare clock gate, which takes its clock from the main clock gate of the unit
named below and is held shut by the group's enable flop.

=============  =====  =====  =========================
Group           x um   y um  Clock from
=============  =====  =====  =========================
``spare_g00``    195    182  ``u_energy.u_run_gate``
``spare_g01``    416    153  ``u_nco.u_gate_phase``
``spare_g02``    669    189  ``u_nco.u_gate_phase``
``spare_g03``    953    228  ``u_capture.u_gate``
``spare_g04``   1270    217  ``u_capture.u_gate``
``spare_g05``   1542    228  ``u_capture.u_gate``
``spare_g06``   1785    252  ``u_predist.u_gate_main``
``spare_g07``    168    469  ``u_energy.u_run_gate``
``spare_g08``    438    451  ``u_energy.u_run_gate``
``spare_g09``    693    457  ``u_energy.u_run_gate``
``spare_g10``    980    469  ``u_nco.u_gate_phase``
``spare_g11``   1248    502  ``u_predist.u_gate_main``
``spare_g12``   1542    468  ``u_capture.u_gate``
``spare_g13``   1791    438  ``u_predist.u_gate_main``
``spare_g14``    144    770  ``u_mask_fir.u_gate``
``spare_g15``    438    762  ``u_mask_fir.u_gate``
``spare_g16``    698    771  ``u_mask_fir.u_gate``
``spare_g17``    960    767  ``u_sched.u_pulse_gate``
``spare_g18``   1259    770  ``u_mixer.u_gate``
``spare_g19``   1551    791  ``u_predist.u_gate_main``
``spare_g20``   1783    776  ``u_predist.u_gate_main``
``spare_g21``    164   1006  ``u_mask_fir.u_gate``
``spare_g22``    469   1069  ``u_mask_fir.u_gate``
``spare_g23``    683   1064  ``u_mask_fir.u_gate``
``spare_g24``    953   1047  ``u_sched.u_pulse_gate``
``spare_g25``   1265   1056  ``u_cic.u_gate``
``spare_g26``   1514   1019  ``u_predist.u_gate_main``
``spare_g27``   1769    987  ``u_predist.u_gate_main``
=============  =====  =====  =========================

The groups keep release 1.1's names, but revision 2's placement moved their
points by 3 to 69 um, and 12 of them take their clock from another unit than
in release 1.1. Revision 2 uses none of them. In the final DEF every gate
input and every spare flop's D is on its group's tie-low nets, no gate output
is connected, and each spare clock gate takes its enable from its group's
enable flop.

A metal-only change on this layout keeps every cell, its place and every
front-end layer. The metal-only stage (the specification, section Metal-only
changes) reads the final database and a change list. Spare-cell entries
build new terms from a group's gates and flops, and rewire and move entries
move one load pin, or every load of a driver, onto another driver pin. No
cell is added, removed, moved or resized, and the stage repairs no timing.
Only the nets whose pins changed are routed again, but the router also moves
neighbouring wires aside on the signal layers, so every mask from Metal1 to
Metal5 with the vias between them may change. TopVia1, TopMetal1, TopMetal2
and all layers below Metal1 stay, and so do the block's outline, pins,
supply straps and TopMetal2 keep-out.

For a change that uses spare flops, expect them to run on the named unit's
clock, gated further by the enable that the change gives the group's clock
gate (a tie-high net passes every edge of that unit's clock).

After a scan test the enable flops can hold 1, so each spare clock gate may
pass one more edge to its flops before the enable flop loads its 0. The
spare flops drive nothing outside the chains until a change uses them, so
that edge has no effect.

Metal revision
~~~~~~~~~~~~~~

ID[7:0], the metal revision, comes from 16 tie cells. Each bit n has a
tie-high cell ``u_regs.u_metal_revision.g_bit[n].u_high``
(``sg13g2_tiehi``) and a tie-low cell ``u_regs.u_metal_revision.g_bit[n].u_low``
(``sg13g2_tielo``). The bit's read term takes its value from one of the two,
and the other's output is left open. On revisions 2 to 4 every bit reads
its tie-low cell, so ID[7:0] is 0x00.

Each pair is fixed in the row of the ``a22oi`` read term that its bit
drives, beside it. The metal revision table of ``make own-checks`` reads
release 2.4's final DEF as below (run release-2.4). Every bit's driving cell
lies 2.88 to 10.02 um from its read term and its net is 2.67 to 10.13 um
routed, inside the table's limit of 20 um a net. On release 2.3 they were
2.88 to 7.62 um and 2.15 to 5.46 um, on release 2.2
2.88 to 10.02 um and 2.78 to 10.35 um, and on release 2.1 2.88 to 5.28 um
and 2.15 to 5.72 um (run route-10, listed by bit in the specification,
section Metal revision). The tie-high outputs are open.

===  =====  ===============  =============  ===========
Bit  Value  Read term pin    Distance (um)  Routed (um)
===  =====  ===============  =============  ===========
0    0      ``_044161_/B2``  5.70           4.08
1    0      ``_044221_/B2``  6.18           4.83
2    0      ``_044277_/A2``  8.58           8.91
3    0      ``_049898_/A2``  2.88           2.67
4    0      ``_049966_/A2``  2.88           2.72
5    0      ``_050020_/A2``  2.88           2.73
6    0      ``_050034_/A2``  10.02          10.13
7    0      ``_050044_/A2``  2.88           2.73
===  =====  ===============  =============  ===========

The distance is from the driving cell (``g_bit[n].u_low`` for every bit) to
its read term.

A later metal change flips bit n by moving that one connection from one cell
of the pair to the other, a short wire beside the pair. It is a move entry of
the metal-only stage (the specification, section Metal revision). The drill
on release 2.4's final layout flipped ID[0] to 1 in this way and back again.
The flip moved the read term's ``B2`` from the bit's tie-low net to its
tie-high net and routed the two nets again on Metal2, Metal3, Via1 and Via2,
with no cell added, removed or moved and no other net's wiring changed.
Sign-off's equivalence, gate-level simulation and frozen checks passed on
the flip and on the flip back, and the flip back gave the final DEF byte for
byte (run drill-06), as on release 2.2 (run drill-04); on release 2.3 the
router had moved a neighbouring net, which kept its moved wire in the flip
back (run drill-05).

Revisions and what the chip team takes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ID reads 0x7DFE0400 on revision 4. ID[15:8] counts new layouts of every mask
that change the function, and ID[7:0] the metal-only changes since the last
one, so the first such change on revision 4 would read 0x0401. Software tells features by the whole
of ID[15:0], not by the metal field alone, since STATUS[6] LBT_LAST exists
from 0x0101 on and reads 0 below it (the interface document, section
Registers).

=========  ==========================  ===================================
ID[15:0]   Layout                      STATUS[6] LBT_LAST
=========  ==========================  ===================================
0x0100     releases 1.0 and 1.1        no, reads 0
0x0101     release 1.2, metal change   yes, made in metal with spare cells
0x0200     revision 2, releases 2.0    yes, in the RTL
           to 2.2
0x0300     revision 3, release 2.3     yes, in the RTL
0x0400     revision 4, release 2.4     yes, in the RTL
=========  ==========================  ===================================

Release 1.2 made LBT_LAST in metal on release 1.1 (change eco1). It used 26
spare cells of release 1.1's groups ``spare_g16``, ``spare_g17`` and
``spare_g23`` and changed Via1 to Via4 and Metal2 to Metal5 (runs eco1-01
and release-1.2).

Revision 2 is a new layout of every mask. For it the chip team needs to:

* take a full new set of views (GDS, LEF, netlists, SPEF, SDC and timing
  models, ``make views`` on release 2.4's layout, run route-13) and time the
  chip again with them. The outline, the macros and the supply straps are
  those of releases 1.1 and 1.2, and so are the signal pins (see Pins);
* take new masks of every layer, since no layer is kept from release 1.1 or
  1.2;
* run ATPG again on the new netlist. The chains keep their ports, but their
  order and lengths are new (see Scan);
* note the ID value 0x7DFE0200, by which software tells revision 2 from
  release 1.2 (0x7DFE0101) and releases 1.0 and 1.1 (0x7DFE0100).

Release 2.2 is again a new layout of every mask, with release 2.1's RTL and
so the same ID value. Against release 2.1 the chip team takes its new views
and masks and runs ATPG again, because the scan stitch now orders the chains
with the port registers at their pins (run port-01).

Revision 3 (release 2.3) is a new layout of every mask with four behaviours
of revision 2 repaired, none of them a register or port change:

* the CW fold is taken only when both parts of its gain G lie within Q2.14,
  so tap gains whose sum leaves it (g_0 = 1.5 with g_1 = 0.8, say) keep the
  carrier that the taps give, where revision 2 folded it 13% weaker;
* EDGE_LEN raised in CW no longer reopens the finished edge;
* ENERGY depends only on the samples since energy_start, and a listen that
  follows one cut short by ctl_carrier_on ends at the documented time (it
  came 128 cycles early);
* a dwell that runs out in the wake time of a carrier-off raises
  ctl_hop_pending, so no word is taken on the old channel.

Software that reads ENERGY against THRESH set from an earlier reading of the
same input, or that relies on the fold for such gains, tells the two by
ID[15:8]. Against release 2.2 the chip team takes the new views and masks,
runs ATPG again (the chains keep their ports and lengths, their order is new)
and notes the ID value 0x7DFE0300.

Revision 4 (release 2.4) is a new layout of every mask with one behaviour of
revision 3 repaired, again no register or port change: a CTRL write that
clears HOP_EN and takes effect in the last cycle of a hop's wake time (seen
from p + 41 in the specification's hop table) no longer drops
ctl_hop_pending while the hop goes on. On revision 3 the controller's word
could then be taken in the tuning cycles and the retune and HOP_DONE were
lost (the hop list index moved all the same), and with LBT_EN set the carrier
listened again on the old channel. Revision 4 completes the hop as the
specification states. Against release 2.3 the chip team takes the new views
and masks, runs ATPG again and notes the ID value 0x7DFE0400.

Releases
--------

Each release is a layout built from one commit, which holds its sources,
flow, constraints, change files and sign-off record. The commits after a
release's commit add records and documents and change no layout. Each
release has a run record named after it, which holds its sign-off with
``--release`` (run release-2.4 for release 2.4).

=======  =======  ==========  ==================================================
Release  Commit   Layout run  What changed
=======  =======  ==========  ==================================================
1.0      4f12277  route-06    first release: the frozen RTL of 2ac026b, the flow
                              of b1f06f9, and a bench that checks the APB
                              master's PRDATA
1.1      1c95ac9  route-07    release 1.0's RTL and bench with 28 spare cell
                              groups and the timing ECO stage, the base for
                              metal-only changes
1.2      9b67ef1  eco1-01     change eco1 in metal on release 1.1's layout:
                              STATUS[6] LBT_LAST and the metal revision in ID
2.0      c53c73e  route-09    revision 2, every mask new: LBT_LAST in the RTL,
                              the metal revision in tie cells, the transmit
                              units' region gate, the energy detector's four
                              changes (run energy-01), the pins of release 1.2
                              from the pin table, the flow timed with
                              sign-off's cell Liberty
2.1      c5f10a0  route-10    the region gate taken out, the NCO's mode-line
                              bits placed with their CORDIC stages, every
                              ``a22oi`` padded by two sites
2.2      14c1a5d  route-11    the port registers held at their pins with their
                              port buffers and port hold cells, at most eight
                              bits behind an inferred clock gate, which cuts
                              the mask filter's gated trees (runs port-01,
                              tree-03, dac-02 and power-12)
2.3      6920fd1  route-12    revision 3: five function repairs in the RTL
                              (the CW fold's gain range, EDGE_LEN in CW, the
                              energy detector's restart and first sample, the
                              dwell in the wake time), ID 0x7DFE0300, the
                              bench's run ``rules``, 40% of Metal2's tracks
                              kept in global routing
2.4      afdb0ff  route-13    revision 4: hop_pending no longer cleared by
                              HOP_EN in the last cycle of a hop's wake time,
                              ID 0x7DFE0400, the bench's run hop_commit in
                              ``rules``; the ECO stage puts a buffer between a
                              DAC port register and a scan successor more
                              than 60 um away
=======  =======  ==========  ==================================================

Release 2.1 keeps release 2.0's function, pins, and bench and vectors (the
locked ones of 8ddf211), and the energy detector's four changes stay. The
region gate was taken out with its clock requests and its proof (commit
a30fdf4) because on routed layouts the tree by power state drew more at full
load than one tree, cost the DAC output about a nanosecond and cost the
routing stage 169 extra register-to-register hold buffers (runs tree-02,
route-10, power-11, dac-01, hold-01 and route-09). Placing each mode-line
bit of the NCO with its CORDIC stage's flops brought the NCO's gated trees
below step 1's, and the padding of ``a22oi`` cells cleared the single Metal2
edges that global routing had left over among them. The commits after
c5f10a0 add the sign-off record, the drill's comparison of the flip back
with the flip's layout (run drill-03), records and documents.

Release 2.1's power against step 1 and release 2.0 is given in the
implementation document, section Release 2.1.

Release 2.2 keeps release 2.1's RTL, bench and vectors, pins, outline,
floorplan and scan architecture. On release 2.1 the first, untimed global
placement had already pulled the DAC registers about 470 um west towards
their data cones, and the port buffers landed beside them (run port-01). The
placement stage now places every port register of the four interfaces at the
free site nearest its pin before that placement, and each such port's buffer
between the register and the pin after the port buffering. The clock-tree
and routing stages put delay cells between a held port's buffer and register
where its hold needs them. The DAC output went from +0.844 to +1.211 ns (run
dac-02). Synthesis now puts at most eight bits behind an inferred clock
gate, which takes the mask filter's history from 235 gates of five flops to
128 of eight and the design's inferred gates from 453 to 269 (run tree-03).

Release 2.2 draws 49.051 mW at full load on timed activity against release
2.1's 49.647 mW, with CW at 44.2% and listening at 13.6% of full load (run
power-12). The mask filter's gated trees draw 0.924 mW against release
2.1's 1.241 mW. The clock network and hold cells draw 6.183 mW, 0.196 mW
over step 1's 5.987 mW, because on this placement the tree builder built
the NCO's CORDIC subtrees of ``buf_8`` (runs power-12 and tree-03). The
commits after 14c1a5d add the sign-off record, a fix of the scan chain
tracer, which now finds a chain end's gate by its ``test_mode`` input,
records and documents.

Release 2.3 keeps release 2.2's pins, outline, floorplan, port registers,
scan architecture and flow, with the repaired RTL of revision 3 (see
Revisions and what the chip team takes). The testbench and its vectors are
the project's own from this release on: the bench gained the run ``rules``,
whose five parts each fail on release 2.2's RTL, and the lbt case's
expected outputs were regenerated by ``tests/gen_cases.py`` from the
repaired reference model (its four listens of one input now read the same
ENERGY). The first layout stopped at the global-route gate on one Metal2
edge, and global routing now keeps 40% of Metal2's tracks (run route-12).
Setup is +0.398 ns against +0.563, the DAC output +1.280 ns against
+1.211, and hold +0.056 ns (run signoff-11). Full load is 48.697 mW timed,
CW 43.4%, listening 13.7%, and the clock network and hold cells draw
5.471 mW, 0.516 mW below step 1's (run power-13). The commits after 6920fd1
add the sign-off record, records and documents.

Release 2.4 keeps release 2.3's pins, outline, floorplan, port registers,
scan architecture and flow, with the repaired RTL of revision 4 (see
Revisions and what the chip team takes) and the bench's run ``hop_commit``
in ``rules``, which fails on release 2.3's RTL; no vector changed. Its first
layout signed off with the DAC output at +1.052 ns (run signoff-12), because
a scan successor 455 um away loaded a DAC register's Q, so the timing ECO
stage now gives a DAC port register's far scan successor a buffer of its
own (run route-13). Setup is +0.669 ns, the DAC output +1.184 ns, 16 ps
under the aim of +1.2 ns, and hold +0.054 ns (run signoff-13). Full load is
48.764 mW timed, CW 42.8%, listening 13.55%, and the clock network and hold
cells draw 5.776 mW, 0.211 mW below step 1's (run power-14). The commits
after afdb0ff add the sign-off record, records and documents.

Rebuilding a release
~~~~~~~~~~~~~~~~~~~~

To build a release again, clone the repository, check out the release's
commit and run ``make signoff`` there. The target builds every stage to GDS
and then runs the whole sign-off, the own checks (``make own-checks``: scan
shift, reset from X, latencies, utilization, the pin check, the metal
revision table, the port registers, the hold buffers and ``make power``)
and the hand-off views (``make views``). For release 2.4 a clean clone of
bb58726 (afdb0ff's sources and flow with signoff-13's record) ran it with
exit 0 in 77 minutes beside other runs and rebuilt the same netlist and
final DEF byte for byte (run release-2.4). For release 2.3 a clean clone of
53fd7b0 (6920fd1's sources and flow with signoff-11's record) ran it with
exit 0 in 81 minutes beside other runs and rebuilt the same
netlist and final DEF byte for byte (run release-2.3). For release 2.2 a clean clone of
6a27d32 (14c1a5d's sources and flow with signoff-10's record) ran it with
exit 0 in 25 minutes and rebuilt the same final DEF byte for byte (run
release-2.2). For release 2.1 a clean clone of 0484216 (c5f10a0's sources
and flow with signoff-09's record) ran it beside other runs with exit 0 in
69 minutes, and rebuilt the same final DEF byte for byte (run release-2.1).

Estimates and what was not checked
----------------------------------

Some figures above rest on abstract or typical-only models, or leave a part of
the layout out. They are estimates and should be read as such.

* LVS compared 357,035 instances, 58,962 nets and 200 ports of release 2.4
  with 0 opens and 0 shorts (run signoff-13). LVS and DRC took both SRAM
  masters as black boxes and did not check inside them (run signoff-07).
* Sign-off runs the kit's main DRC deck alone (``extra_rules = false`` in
  the sign-off configuration), as a design of over 10,000 cells leaves the
  extra-rule decks out. The main deck gave 0 markers on release 2.4 in
  signoff-13, and the commands of ``make drc-extra`` ran the extra-rule
  decks on release 2.4's GDS with 0 markers in 11,330 s (run drc-09), as on
  releases 1.1 to 2.3 (runs drc-03 to drc-08).
  Density was not checked and the block draws no metal fill, so fill and
  density are left to the chip.
* The router's check skipped some LEF58_ENCLOSURE rules of the LEF and held
  nets with a non-default rule to the LEF's spacing (run signoff-07).
* The static IR drop used ideal supplies at the TopMetal1 pins, so the drop
  along the straps and in the chip's feed is not in it. The design figures for
  a feed at one or both ends are a hand calculation.
* Sign-off's power (34.52 mW, run signoff-13) is an estimate at the typical
  corner on the bench's workload. The SRAMs' part comes from their Liberty
  views alone, and the activity comes from a run without cell delays, so
  glitch power is left out. The timed runs of ``make power`` (48.764 mW at
  full load, run power-14) take the typical SDF of the routed netlist.
* The kit's extraction rules hold one nominal corner. The slow and fast
  parasitics, in sign-off and in the SPEF views, are the nominal ones with
  the capacitance scaled by 1.12 and 0.88.
* At the fast corner the SRAMs are timed with their fast view at -55 C against
  cells at -40 C (the specification, section Timing modes and corners).
* The RTL check of sign-off proved 6,937 of the 7,734 registers' next
  states on release 2.4 and rests on 64 random runs of 20,000 cycles for the
  rest, with 0 differences (run signoff-13). On the first layout of
  revision 2 it left the scan outputs uncompared (run signoff-07).
* The crossing check took ``scan_en`` and ``scan_in`` as 0, so it did not
  search paths along the scan chains, and it listed the dsp_rst_n crossing in
  shift with its reason but did not verify it.
