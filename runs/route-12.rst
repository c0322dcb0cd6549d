route-12: release 2.3's layout, revision 3
==========================================

Release 2.3's layout is built from the repaired RTL of commit 30e3ada
(revision 3: the CW fold's gain range, the encoder's edge counter, the energy
detector at start, the dwell in the wake time, and ID 0x7DFE0300) with
release 2.2's pins, outline, floorplan, scan architecture and flow, and one
flow setting changed (commit 78d544d). Eight threads, about four and a half
minutes from synthesis to GDS.

The first try, with release 2.2's flow, stopped at the global-route gate::

  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
  [WARNING FLW-0037] Global route overflow: Metal2          248742         91151           36.64%             0 /  1 /  1
  [ERROR FLW-0038] Global route leaves 1 gcell edges over their tracks; detailed routing is not started.

The first global route, before the repair, had no edge over; the second,
after the setup and hold repair on the global routes, left one Metal2 edge
at (1,342 to 1,348, 851 to 857) um with a usage of 9 against an adjusted
capacity of 8. Its seven nets are the predistorter's tap-1 read data into the
complex multiplier (``g_tap[1].read_data[3]`` and ``[7]`` among them), their
``a22oi`` and ``o21ai`` partial-product terms (7 ``a22oi`` and 15 ``o21ai``
of the 45 cells in the 30 um tile) and the setup repair's inverters on them,
the kind of tile that each single-edge overflow of this block has been in
(runs route-09 and route-10). Global routing kept 35% of Metal2's tracks
(8 of 23 an edge). It now keeps 40% (9), with the other layers as before
(``routing_adjustment`` in ``flow/settings.tcl``), and the second try routed
with no edge over and no router violation.

Stage reports of the second try::

  [INFO FLW-0625] Padding of 2 sites on each side of 6823 cells of sg13g2_a22oi_1.
  [INFO FLW-0664] Port registers: 127 registers held beside the pins of ctl_ dac_ adc_ apb_p.
  [INFO FLW-0607] 812 spare cells in 28 groups.
  [INFO FLW-0408] Scan chains stitched, 158406 um from flop to flop in all.
  [INFO CTS-0901]  Latency 1524.9 - 1754.1 ps, skew 229.2 ps, largest slew at a register 194.9 ps, wire 183685 um
  [INFO FLW-0023] Port hold: 155 delay cells between port buffers and port registers.
  [INFO FLW-0039] Global route overflow: 0 gcell edges on every layer.
  [INFO FLW-0031] Router violations after detailed routing: 0.
  [INFO FLW-0041] Checks short of the flow's margins on the routed layout: 0 setup, 7 hold, 0 slew, 0 capacitance, 0 fanout.
  [INFO FLW-0045] ECO: 1 cells added, 6 resized, 0 moved, 0 removed.
  [INFO FLW-0041] Checks short of the flow's margins after the ECO: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout.

========================================  ===================  ===================
Figure                                    Release 2.3          Release 2.2
========================================  ===================  ===================
synthesized cells (sign-off's count)      50,322               50,553
placed cells, fill aside                  57,889               58,194
cell area, utilization                    974,959 um2, 52.1%   980,760 um2, 52.3%
global route overflow, router violations  0, 0                 0, 0
setup, func, slow (ns)                    +0.398               +0.563
DAC output setup, slow (ns)               +1.280               +1.211
hold, fast (ns)                           +0.056               +0.050
dsp_clk mean arrival, slow (ns)           1.572                1.618
hold buffers and delay cells              326 and 186          316 and 172
port registers from their pins (um)       25 to 40 mean, 54    25 to 40 mean, 53
wire (sign-off, um)                       3.048e6              3.130e6
========================================  ===================  ===================

Setup, hold, the DAC output and the wire are sign-off's (run signoff-11),
the port registers ``make port-registers``'s, the hold cells ``make
hold-buffers``'s and the utilization ``make own-checks``'s, each on this
layout. The worst register-to-register path moved to predistorter tap 1's
complex multiplier into the tap sum's carry register (+0.398 ns); the energy
detector's phase accumulator, release 2.2's worst, has more.

.. image:: route-12.png

*Release 2.3's routed layout (``make picture``): the floorplan and pins of
release 2.2.*

.. image:: route-12-units.png

*Release 2.3's placement by unit (``make units-picture``): the units where
release 2.2 had them, the halfband again in the south-west corner.*

Not checked: the placement against the flow was read from the picture and
the unit table, not traced net by net. The Metal2 setting was tried on this
RTL only; releases 2.2 and earlier keep their own flows at their commits.
