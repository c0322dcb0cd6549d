route-11: release 2.2's layout
==============================

Release 2.2's layout is built from commit 14c1a5d: release 2.1's RTL, pins,
outline, floorplan and scan architecture, with two changes to the flow.
Synthesis puts at most eight bits behind an inferred clock gate (run
tree-03), and the placement stage holds every port register of the
controller, DAC, ADC and APB interfaces beside its pin with its port buffer,
while the clock-tree and routing stages put delay cells between a held
port's buffer and register where its hold needs them (run port-01). It is
candidate R2 of those runs; the release build gave R2's final DEF byte for
byte. Eight threads, about four minutes from synthesis to GDS.

Stage reports::

  [INFO FLW-0625] Padding of 2 sites on each side of 6833 cells of sg13g2_a22oi_1.
  [INFO FLW-0664] Port registers: 127 registers held beside the pins of ctl_ dac_ adc_ apb_p.
  [INFO FLW-0607] 812 spare cells in 28 groups.
  [INFO FLW-0408] Scan chains stitched, 157717 um from flop to flop in all.
  [INFO FLW-0666] Port registers: 127 port buffers held between their pins and registers.
  [INFO CTS-0901]  Latency 1429.6 - 1735.8 ps, skew 306.2 ps, largest slew at a register 198.2 ps, wire 194336 um
  [INFO FLW-0023] Port hold: 156 delay cells between port buffers and port registers.
  [INFO FLW-0039] Global route overflow: 0 gcell edges on every layer.
  [INFO FLW-0031] Router violations after detailed routing: 0.
  [INFO FLW-0041] Checks short of the flow's margins on the routed layout: 0 setup, 3 hold, 0 slew, 0 capacitance, 0 fanout.
  [INFO FLW-0045] ECO: 1 cells added, 2 resized, 0 moved, 0 removed.
  [INFO FLW-0041] Checks short of the flow's margins after the ECO: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout.

========================================  ===================  ===================
Figure                                    Release 2.2          Release 2.1
========================================  ===================  ===================
synthesized cells (sign-off's count)      50,553               50,818
inferred clock gates                      269                  453
placed cells, fill aside                  58,194               58,796
cell area, utilization                    980,760 um2, 52.3%   984,992 um2, 52.5%
global route overflow, router violations  0, 0                 0, 0
setup, func, slow (ns)                    +0.563               +0.597
DAC output setup, slow (ns)               +1.211               +0.844
hold, fast (ns)                           +0.050               +0.053
dsp_clk mean arrival, slow (ns)           1.618                1.714
hold buffers and delay cells              316 and 172          513 and 82
port registers from their pins (um)       25 to 40 mean, 53    96 to 1,047 mean
wire (sign-off, um)                       3.130e6              3.02e6
========================================  ===================  ===================

Setup and hold are sign-off's (run signoff-10), the DAC output run
dac-02's, the port registers ``make port-registers``'s (run port-01), the
hold cells ``make hold-buffers``'s.

.. image:: route-11.png

*Release 2.2's routed layout (``make picture``): the floorplan and pins of
release 2.1.*

.. image:: route-11-units.png

*Release 2.2's placement by unit (``make units-picture``), read against the
data flow in the implementation notes, section Placement by unit.*

Not checked: the placement against the flow was read from the picture and
the unit table, not traced net by net.
