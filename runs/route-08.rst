route-08: the baseline layout of revision 2
===========================================

Revision 2 is a new layout of every mask from sources that hold release
1.2's function (STATUS[6] LBT_LAST) in the RTL, with ID 0x7DFE0200 and the
metal revision ID[7:0] made of tie cells. The flow is release 1.1's at the
frozen outline, with the 28 spare groups all unused and the timing ECO stage
as it was, plus the placement of the tie cells. Sources of commit 8e14a64,
flow of d5dbcc2; each run took about 3 minutes from synthesis to GDS at
eight threads.

The first placement stopped twice on its own check of the tie cells. In the
first run the scan swap's clean-up, which deletes every tie cell without a
load, took the eight open tie-high cells, and the tie repair replaced the
eight tie-low cells by new ones named after their loads; the register
pattern also matched the reset tie cell named after ``u_regs.rdata[6]``:

::

  [ERROR FLW-0611] Metal revision: 0 tie cells and 9 read-data registers found, not 16 and 8.

With the cells marked dont_touch after the scan swap, the tie repair left
the tie-low cells alone, but the swap had already taken the others:

::

  [ERROR FLW-0611] Metal revision: 8 tie cells and 8 read-data registers found, not 16 and 8.

The floorplan stage now marks the 16 cells and their nets dont_touch before
the scan swap, whose clean-up (and, as a guard, the reset-tie sharing)
leaves dont_touch cells alone, and only sequential cells count as
registers. Each low net keeps its one load, an ``a22oi`` of the ID read
term.

A first complete layout placed the group after the first global placement,
at the centre of the eight registers as that pass had them (936.6,
795.5 um). It was signed off, but the timed pass then moved the registers
and the read term west: the group sat beside ``rdata[0]`` and ``[1]`` and up
to 115 um from the others, and each bit's net ran about 170 um to its
``a22oi``. The group is now placed after the timed pass, and this record
gives that second layout, the baseline:

::

  [INFO FLW-0014] Metal revision: 16 tie cells kept.
  [INFO FLW-0613] Metal revision: 16 tie cells in 2 rows near 880.6 805.8 um.
  [INFO FLW-0607] 812 spare cells in 28 groups.
  [INFO CTS-0901]  Latency 1489.1 - 1763.7 ps, skew 274.7 ps, largest slew at a register 204.3 ps, wire 195071 um
  [INFO FLW-0031] Router violations after detailed routing: 0.
  [INFO FLW-0041] Checks short of the flow's margins on the routed layout: 0 setup, 4 hold, 0 slew, 0 capacitance, 0 fanout.
  [INFO FLW-0045] ECO: 0 cells added, 4 resized, 0 moved, 0 removed.
  [INFO FLW-0041] Checks short of the flow's margins after the ECO: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout.

The tie cells sit in two rows at 872.6 to 888.0 um east and 805.1 to
812.7 um north (FIXED in the DEF), among the eight registers (813 to 969 um
east, 775 to 839 um north). The spare groups are built by the same script
as in release 1.1, but from the new placement, so their places and the unit
clock gates that feed them moved (spare_g23, on the scheduler's pulse gate
in release 1.1, now takes the mask filter's gate).

=====================================  ===============  =====================
Figure                                 route-07 (1.1)   route-08 (r2)
=====================================  ===============  =====================
synthesized cells (sign-off's count)   50,937           51,001
routed cells, fill aside               58,910           58,932
of which spare cells, tie cells of ID  812, 0           812, 16
utilization, routed                    52.6%            52.5%
dsp_clk scan chains (flops)            1,111 / 1,112    1,111 / 1,112
dsp_clk latency (slow, estimated)      1.58 to 1.86 ns  1.49 to 1.76 ns
hold buffers in the layout             713              692
global route overflow                  0                1 gcell edge (Metal2)
router violations                      0                0
flow: setup / hold after the ECO (ns)  +0.45 / +0.055   +0.332 / +0.049
sign-off: setup / hold (ns)            +0.757 / +0.065  +0.617 / +0.062
signal wire (sign-off)                 3.04 m           3.00 m
=====================================  ===============  =====================

The hold buffers are 316 on SRAM inputs, 85 on ADC inputs, 175 on scan
paths, 4 on crossings, 75 register to register and 37 others, with 63 delay
cells that hold repair sized up (``make hold-buffers``). The first layout of
this run, with the group placed earlier, had 559 and sign-off setup +0.745
ns: the count and the worst slack move by that much between two placements
of the same netlist. The last global route left one gcell edge one track
over on Metal2 (in the tightest area, 101 to 126 um east and 302 to 328 um
north, at 97%), and detailed routing closed it with no violation.

The flow's setup figure is again about 0.28 ns below sign-off's; run
timing-01 traces the cause. The sign-off of this layout is run signoff-07,
its power run power-09, and the metal revision drill on it run drill-01.

.. image:: route-08.png

``route-08-spares.png`` (``make picture``) draws the spare cells red over
the placement.

.. image:: route-08-spares.png
