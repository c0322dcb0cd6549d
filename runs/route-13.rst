route-13: release 2.4's layout, revision 4
==========================================

Release 2.4's layout is built from the repaired RTL of commits f1de74a and
0f80e9c (revision 4: hop_pending no longer cleared by HOP_EN in the last
cycle of a hop's wake time, ID 0x7DFE0400) with release 2.3's pins,
outline, floorplan, scan architecture and flow, and one addition to the
timing ECO stage (commit afdb0ff). Eight threads, about five minutes from
synthesis to GDS; the layout up to the routed database is the same byte for
byte with and without the ECO change (``5_route.def`` sha256 a6bf24b8...).

Stage reports::

  [INFO FLW-0625] Padding of 2 sites on each side of 6792 cells of sg13g2_a22oi_1.
  [INFO FLW-0664] Port registers: 127 registers held beside the pins of ctl_ dac_ adc_ apb_p.
  [INFO FLW-0607] 812 spare cells in 28 groups.
  [INFO FLW-0408] Scan chains stitched, 160211 um from flop to flop in all.
  [INFO CTS-0901]  Latency 1571.1 - 1776.4 ps, skew 205.3 ps, largest slew at a register 198.9 ps, wire 191744 um
  [INFO FLW-0023] Port hold: 158 delay cells between port buffers and port registers.
  [INFO FLW-0039] Global route overflow: 0 gcell edges on every layer.
  [INFO FLW-0031] Router violations after detailed routing: 0.
  [INFO FLW-0041] Checks short of the flow's margins on the routed layout: 0 setup, 2 hold, 0 slew, 0 capacitance, 0 fanout, 4 far DAC scan successors.
  [INFO FLW-0045] ECO: 4 cells added, 2 resized, 0 moved, 0 removed.
  [INFO FLW-0041] Checks short of the flow's margins after the ECO: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout, 0 far DAC scan successors.

The DAC scan buffers
--------------------

With release 2.3's ECO stage this layout signed off (run signoff-12) with
the DAC output at +1.052 ns, under the aim of +1.2 ns kept since step 1.
The DAC output trace (``scripts/dac_trace.tcl`` on sign-off's slow
parasitics) showed why: ``dac_i[4]``'s register drove its port buffer and a
scan successor 455 um away (x plus y), 68.6 fF on its Q, so its clock to Q
was 0.694 ns against about 0.42 ns on the other DAC registers; ``dac_q[8]``'s
successor was 458 um away (0.624 ns). The serpentine stitch gives a register
at the east edge a successor far west wherever the next band has no flop
near the edge, and the open item of release 2.3 (successors 118 to 183 um)
came back larger on this placement.

The ECO stage now finds each DAC port register from its port and, where its
successor's SCD lies more than 60 um away, puts a ``buf_1`` beside the
register for that SCD alone, before the hold repair::

  [INFO FLW-0046] Scan successor u_predist.g_tap\[1\].g_delayed.u_cmul.im_i_low\[14\]$_DFF_P_ of u_predist.dac_i\[4\]$_SDFF_PP0_, 455.1 um away, now behind dac_scan_buffer_0.
  [INFO FLW-0046] Scan successor u_predist.g_tap\[1\].g_delayed.u_cmul.im_i_high\[3\]$_DFF_P_ of u_predist.dac_i\[8\]$_SDFF_PP0_, 236.6 um away, now behind dac_scan_buffer_1.
  [INFO FLW-0046] Scan successor u_predist.g_tap\[1\].g_delayed.u_cmul.re_q_high\[5\]$_DFF_P_ of u_predist.dac_q\[8\]$_SDFF_PP0_, 458.0 um away, now behind dac_scan_buffer_2.
  [INFO FLW-0046] Scan successor spare_g20_flop2 of u_predist.dac_q\[9\]$_SDFF_PP0_, 98.3 um away, now behind dac_scan_buffer_3.

The hold repair resized the same two SRAM-input delay cells as without the
buffers, and 12 nets were routed again. The first trials of the stage, run
by hand on a copy without the make include's hold option, added about a
hundred hold buffers whichever came first, the scan buffers or the hold
repair; with the option, as the build runs it, the repair is the one above.
After the ECO the DAC trace reads:

===============  ==================  ==================
Port             before (signoff-12) after (signoff-13)
===============  ==================  ==================
``dac_i[4]``     +1.051, Q 0.694 ns  +1.424, Q 0.427 ns
``dac_q[8]``     +1.168, Q 0.624 ns  +1.504, Q 0.388 ns
``dac_i[8]``     +1.337, Q 0.504 ns  +1.473, Q 0.409 ns
worst port       ``dac_i[4]`` +1.051 ``dac_i[12]`` +1.184
===============  ==================  ==================

The worst DAC port is now ``dac_i[12]``, whose path holds a port hold cell
(``dlygate4sd1_1``, 0.265 ns) between Q and the port buffer; its register's
clock arrives at 1.680 ns, 67 ps after the mean arrival of 1.613 ns, which
is 40 ps later than release 2.3's. +1.184 ns stays 16 ps under the aim.

Figures
-------

========================================  ===================  ===================
Figure                                    Release 2.4          Release 2.3
========================================  ===================  ===================
synthesized cells (sign-off's count)      50,454               50,322
placed cells, fill aside                  58,600               57,889
cell area, utilization                    982,565 um2, 52.4%   974,959 um2, 52.1%
global route overflow, router violations  0, 0                 0, 0
setup, func, slow (ns)                    +0.669               +0.398
DAC output setup, slow (ns)               +1.184               +1.280
hold, fast (ns)                           +0.054               +0.056
dsp_clk mean arrival, slow (ns)           1.612                1.572
hold buffers and delay cells              416 and 193          326 and 186
port registers from their pins (um)       25 to 40 mean, 53    25 to 40 mean, 54
wire (sign-off, um)                       3.101e6              3.048e6
========================================  ===================  ===================

Setup, hold, the DAC output and the wire are sign-off's (run signoff-13),
the port registers ``make port-registers``'s, the hold cells ``make
hold-buffers``'s and the utilization ``make own-checks``'s, each on this
layout. The worst register-to-register path is predistorter tap 0's
complex multiplier (read data into ``im_q_high[22]``, +0.669 ns). The hold
buffers rose by 90 against release 2.3, 302 of the 416 on SRAM inputs (257
from the clock-tree stage's repair and 45 from the routing stage's); where
the extra ones sit against release 2.3's was not traced.

.. image:: route-13.png

*Release 2.4's routed layout (``make picture``, scaled to 800 pixels wide):
the floorplan and pins of release 2.3.*

.. image:: route-13-units.png

*Release 2.4's placement by unit (``make units-picture``): the units where
release 2.3 had them, the halfband again in the south-west corner.*

Not checked: the placement against the flow was read from the picture and
the unit table, not traced net by net. The scan buffers are placed by the
detailed placer next to their registers; their distance from the register
was not measured apart.
