route-10: release 2.1's candidates routed, and the layout of release 2.1
=======================================================================

Two designs were routed side by side through the whole flow (synthesis to
GDS and the ECO stage, eight threads each), then timed by ``signoff run
--only slack,electrical`` on each layout and tabled by ``make hold-buffers``
and ``make dac-trace`` on its parasitics:

- the **fallback**, the design without the region gate (RTL of 8949463,
  release 2.0's four energy-detector changes), first as commit c49a61c;
- the **placed set**, release 2.0's RTL with the region gate and its
  listening set placed by power state (commit 3b89207): the energy detector
  held during both global placement passes in a region of 780.0 x 272.2 um
  (723.36 to 1,503.36 um east, 151.20 to 423.36 um north, 212,285 um2 of rows
  for its 5,889 cells of 106,500 um2 at 52% and 3% growth), above the
  capture buffer's halo and west of LUT 1's, released before repair and
  legal placement; the 20 gates of the set that are open at most 1.25% of
  the cycles in every state (run gate-01) fixed within 60 um of the dsp_clk
  pin; the region gate beside the pin as before. Its second form also puts
  the encoder's five phase flops into the detector's region (commit
  95916a5), which the clock-tree stage found the cheaper of the two (run
  tree-02).

The fallback's first routed try (tree-01) had stopped at the global-route
gate with one Metal2 edge a track over at (1,758, 851) um. Its nine nets
were the predistorter's tap-0 complex multiplier: rows of ``a22oi`` partial
product terms (sample x gain) and the repair's buffers on their select
nets, 54% of the area in that 30 um tile but 287 pins, as many as the
densest tiles of the block. The channel filter's history read terms, the
edge of release 2.0's first layout, are ``a22oi`` rows as well, so placement
padded every ``a22oi`` (6,848 cells) by one site on each side in place of
the history terms alone (commit 22f3bb8). With it the fallback and both
placed-set layouts routed globally with no edge over and detailed routing
ended with 0 violations.

The fallback with the NCO's mode line placed by its stage gates' flops (run
tree-02, commit dde67af) then stopped at the global-route gate with one
Metal2 edge a track over its adjusted capacity at (813, 725) um, in the
scheduler, where 11 ``a22oi`` cells sat within 40 um despite their padding.
With two sites of padding on every ``a22oi`` (commit 435e91f, in the main
line as c5f10a0) it routed with no edge over and 0 violations, and this is
release 2.1's layout. The release build from c5f10a0 gave the candidate's
final DEF byte for byte; its whole sign-off is run signoff-09.

========================================  ===================  ======================  ===================  ===================================  ======================
Figure                                    Release 2.1          Fallback, first layout  Placed set           Placed set, phase counter in region  Release 2.0 (route-09)
========================================  ===================  ======================  ===================  ===================================  ======================
utilization, routed                       53% (1,226,638 um2)  52% (1,224,233 um2)     53% (1,238,428 um2)  53% (1,230,323 um2)                  52.8%
global route overflow, router violations  0, 0                 0, 0                    0, 0                 0, 0                                 0, 0
setup, func, slow (ns)                    +0.597               +0.598                  +0.477               +0.415                               +0.442
DAC output setup, slow (ns)               +0.844               +1.373                  +0.872               +0.799                               +0.212
hold, fast (ns)                           +0.053               +0.052                  +0.053               +0.077                               +0.052
dsp_clk mean arrival, slow (ns)           1.714                1.665                   1.952                2.086                                2.105
dsp_clk tree ahead of the gates, cells    52                   84                      52                   61                                   51
region gate's trunk, cells                -                    -                       53                   51                                   65
hold buffers (register to register)       513 (2)              556 (61)                888 (420)            585 (15)                             837 (244)
========================================  ===================  ======================  ===================  ===================================  ======================

Setup and hold are sign-off's figures from its slack check; the mean
arrival is ``scripts/dac_trace.tcl``'s on the same parasitics. The
placed-set layouts keep the region gate's insertion (1.95 to 2.09 ns) and
lose DAC margin with it. Without the gate the insertion is back near step
1's (1.58 ns). On release 2.1's layout the DAC registers and their port
buffers sit about 530 um west of the DAC pins, where the first fallback
layout had them within 40 um, and the routing stage added 36 hold buffers on
the DAC ports' paths, so the DAC output keeps +0.844 ns (run dac-01). Power of the
layouts is run power-11, and it decided release 2.1.

.. image:: route-10.png

*Release 2.1's routed layout (``make picture``): the same floorplan and pins
as release 2.0.*

.. image:: route-10-spares.png

*Release 2.1's 28 spare groups (red) over the placement (``make picture``).*

.. image:: route-10-placed-set.png

*The placed set with the phase counter in the region, placed cells over the
floorplan (``flow/units_picture.py`` of commit 448c918): the energy
detector red inside its region (white), the scheduler, register file, ADC
port and reset unit green, the encoder's phase counter yellow at the
region's north-west corner, the units' named clock gates blue, the 20 root
gates at the dsp_clk pin on the east edge. The scheduler and register file
still spread from 350 to 1,000 um east, so the listening branch still
crossed half the die.*

Not checked: the candidates' layouts were run through sign-off's slack and
electrical checks only; release 2.1's through the whole sign-off (run
signoff-09). Why the second fallback layout put the DAC registers far from
their pins was not traced.
