route-09: release 2.0's layout
==============================

Revision 2 with the listening-power recovery: the region clock gate and the
energy detector's changes in the RTL (runs region-01 and energy-01), the
pins of release 1.2 from the pin table, sign-off's cell Liberty in every
stage, the inputs' hold repaired for the hand-off constraints, each metal
revision bit beside its read term, and detailed routing only from global
routes without overflow. Sources and flow of commit c53c73e (the last RTL
change is 8949463; later RTL edits are comments, and synthesis gave the
same netlist byte for byte); synthesis to GDS took about 4 minutes at eight
threads.

The first complete run stopped before detailed routing on its new gate::

  [WARNING FLW-0037] Global route overflow: Metal2          248742         89223           35.87%             0 /  1 /  1
  [ERROR FLW-0038] Global route leaves 1 gcell edges over their tracks; detailed routing is not started.

The edge lay at 94.5 to 100.8 um east, 252 to 258 um north, where the
placer had packed the energy detector's channel filter against the west
edge, and the congestion report named nine of its history nets (37 of the
59 cells there were the history read terms, ``sg13g2_a22oi_1``). Route-05
had met the same knot on Metal3. Each read term on the history nets (174
cells) now gets one site of padding on both sides, and the next run closed
global routing with no overflow:

::

  [INFO FLW-0625] Padding of 1 sites on each side of 174 read terms on u_energy.u_chfir.history_*.
  [INFO FLW-0614] Metal revision: bit 0 pair at ... (eight lines, one a bit)
  [INFO FLW-0623] Region gate u_tx_gate.u_cell at 1932.00 657.72 um, the clock pin at 1949.40 660.00 um.
  [INFO FLW-0607] 812 spare cells in 28 groups.
  [INFO CTS-0901]  Latency 1905.0 - 2207.3 ps, skew 302.3 ps, largest slew at a register 195.8 ps, wire 199472 um
  [INFO FLW-0039] Global route overflow: 0 gcell edges on every layer.
  [INFO FLW-0031] Router violations after detailed routing: 0.
  [INFO FLW-0041] Checks short of the flow's margins on the routed layout: 0 setup, 3 hold, 0 slew, 0 capacitance, 0 fanout.
  [INFO FLW-0045] ECO: 1 cells added, 2 resized, 0 moved, 0 removed.
  [INFO FLW-0041] Checks short of the flow's margins after the ECO: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout.

=====================================  =====================  =====================
Figure                                 route-08 (step 1)      route-09 (release 2.0)
=====================================  =====================  =====================
synthesized cells (sign-off's count)   51,001                 50,795
routed cells, fill aside               58,932                 59,045
of which spare cells, tie cells of ID  812, 16                812, 16
utilization, routed                    52.5%                  52.8%
dsp_clk scan chains (flops)            1,111 / 1,112          1,111 / 1,112
dsp_clk latency (slow, estimated)      1.49 to 1.76 ns        1.91 to 2.21 ns
hold buffers in the layout             692                    837
global route overflow                  1 gcell edge (Metal2)  0
router violations                      0                      0
flow: setup / hold after the ECO (ns)  +0.332 / +0.049        +0.212 / +0.052
sign-off: setup / hold (ns)            +0.617 / +0.062        +0.212 / +0.052
signal wire (sign-off)                 3.00 m                 3.07 m
pins against release 1.2               moved (DAC +44.64 um)  equal to the table
metal revision nets (routed)           230 to 368 um          1.7 to 3.7 um
=====================================  =====================  =====================

Every signal pin equals the pin table in name, direction, layer and
rectangle, in the final DEF and in the views' abstract
(``scripts/pin_check.py``). The metal revision table
(``scripts/metal_revision_table.py``) reads 0x00 from the layout, each bit's
net 1.67 to 3.69 um routed from its tie-low cell to the ``a22oi`` read term
(1.92 to 6.18 um between the cells' origins).
The region gate sits beside the dsp_clk pin, and the latency rose by the
gate and the longer trunk behind it; sign-off reads a mean arrival of
2.105 ns at the slow corner (signoff-08), under the 2.5 ns that the DAC
budget allows.

The hold buffers are 315 on SRAM inputs, 123 on ADC inputs, 129 on scan
paths, 6 on crossings, 244 register to register and 20 others, with 80
delay cells that hold repair sized up (``make hold-buffers``). Against
step 1 the ADC inputs gained 38 (the hand-off modes' repair for ideal
drivers) and register-to-register paths 169, all of them added by the
routing stage's repair on the global routes (189 endpoints short of its
0.1 ns margin there, none at the clock-tree stage). Those endpoints now
have 0.208 ns or more of hold at the fast corner, so the margin on
estimated wires over-pads them; this was not changed here. The table script
first stopped on this layout, counting 386 new buffers against 399 in the
log: the routing stage's setup repair had inserted 13 and then taken the
whole repair back (RSZ-9930), which the script now allows for.

Timing and power of this layout are runs signoff-08, timing-02 and
power-10; the drill on it is run drill-02.

.. image:: route-09.png

``route-09-spares.png`` (``make picture``) draws the spare cells red over
the placement.

.. image:: route-09-spares.png
