Physical design
---------------

The block is laid out flat in a rectangle of aspect 1.6, long axis west to
east, so that the transmit data flow runs along its length from the controller
pins on the west edge to the DAC pins on the east edge. The SRAMs line the
north and south edges with their pins towards the centre, and the logic fills
the band between the two macro rows. The flow stages are Tcl scripts in
``flow/`` that use OpenROAD's commands and variables; ``flow/settings.tcl``
holds every number below, arranged by stage.

Outline
~~~~~~~

The core is sized from the synthesized netlist so that the routed layout lands
at 52% utilization (standard cells and macros over the core area). The
floorplan stage adds up

* the standard-cell area of the netlist,
* the area that the scan swap adds (each flop is replaced by its scan twin,
  for example 49.0 to 63.5 um2 for ``sg13g2_dfrbpq_1``),
* the tie cells that tie repair adds (one cell for each tied pin),

and multiplies the sum by 1.15 for the clock tree, timing repair and hold
buffers. With the macro area added, the sum divided by 0.52 gives the core
area. The width is ``sqrt(1.6 A)``, rounded up to the site width (0.48 um), and
the height follows, rounded up to the row height (3.78 um). A small netlist
gets at least the width of the longer macro row plus its halos, so the aspect
ratio can then exceed 1.6. The core sits 9.6 um (20 sites) from the die edge in
x and 11.34 um (3 rows) in y, which leaves room for pin access; there is no
power ring.

For example, the first estimate of about 786,000 um2 of routed cells and
242,000 um2 of macros (four SRAMs) gives a core of 1.98 mm2, about
1,780 x 1,110 um.

The kit has no tap or end-cap cells, so the tap step only cuts the rows under
each macro and its halo.

Tracks are made with a pitch of 0.48 um in x and y on Metal1, Metal3 and
Metal5, and 0.42 um on Metal2 and Metal4, which matches the cells' pin grid.

Macros
~~~~~~

Every SRAM has all of its signal pins on the south edge of its R0 outline and
blocks Metal1 to Metal4. The north row therefore stays in R0 and the south row
is mirrored (MX), so that both face the core. The macros are found by master
name and instance path, so a netlist with ``PD_TAPS`` = 2 leaves the place of
LUT 2 empty.

========================================  ======  ==============  ======
Instance                                  Edge    Position        Orient
========================================  ======  ==============  ======
``u_encoder/u_edge_ram/u_macro``          north   west end        R0
``u_predist/g_tap[0]/u_lut/u_macro``      north   east end        R0
``u_predist/g_tap[2]/u_lut/u_macro``      north   west of LUT 0   R0
``u_predist/g_tap[1]/u_lut/u_macro``      south   east end        MX
``u_capture/u_cap_ram/u_macro``           south   west of LUT 1   MX
========================================  ======  ==============  ======

Macros in one row are at least 40 um apart. Each macro has a halo of 20 um on
every side, in which the rows are cut, so no cell is placed in the channels
between macros or against their pin edges. The north macros have their pin
edge on a row boundary and the south macros stand on the core's lower edge. The
edge table and LUT 0 are close to the encoder and to the DAC end of the data
path, LUT 1 is close to the DAC pins, and the capture buffer is between the ADC
pins and the middle of the band.

The floorplan stage fails when a macro is outside the core, off the site or
manufacturing grid, in the wrong orientation, closer than 40 um to another
macro, or when the mean position of its placed signal pins is not on the edge
that faces the core centre. A macro that is not in the plan also fails.

Pins
~~~~

East and west pins keep to the band between the macro rows, because the
macros block the lower metals at the core's corners. Vertical pins are on
Metal2 and horizontal pins on Metal3, at least 1 um apart. Each group is placed
in bus order.

=====  ===========================================  ==========================
Edge   Ports                                        Stretch
=====  ===========================================  ==========================
west   ``ctl_*``                                    the band
east   ``dac_*``                                    upper 45% of the band
east   ``dsp_clk``, ``dsp_rst_n``                   middle 10% of the band
east   ``adc_*``                                    lower 45% of the band
north  ``apb_*`` with ``apb_clk``, ``apb_rst_n``    widest gap between the
                                                    north macros
south  ``test_mode``, ``scan_en``, ``scan_in``,     west of the south macros
       ``scan_out``
=====  ===========================================  ==========================

The placement stage places the pins again after a first global placement, in
the same stretches, so that each one lands beside its logic.

Power grid
~~~~~~~~~~

The grid has Metal1 rails (0.44 um) along the rows, upright TopMetal1 straps
2.2 um wide with VDD and VSS 37.8 um apart (75.6 um from one VDD strap to the
next), and horizontal Metal5 straps over every SRAM. The rails join each
TopMetal1 strap by a via stack where they cross. The TopMetal1 straps are the
block's supply pins, and TopMetal2 is left to the chip. Over each SRAM, Metal5
straps 1.6 um wide at a pitch of 25.2 um cross its upright Metal4 supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) and are joined to them and to the
TopMetal1 straps above. ``VDDARRAY!`` and ``VDD!`` are connected to VDD.

Metal5 straps across the rows were tried first. The grid generator then left
Metal1 channels around every strap that it could not repair, and the straps add
nothing to the current path from TopMetal1 to the rails, so Metal5 carries
supply over the SRAMs only. Signals route on Metal1 to Metal5. Global routing
starts at Metal2, and nothing but supply uses TopMetal1 or TopMetal2.

The widths and pitches follow from a static drop of at most 3% of 1.2 V
(36 mV) on each supply net and from the DC current limits of the technology
LEF. We size for a budget of 150 mW at 1.2 V (125 mA), about twice what a block
of this size draws at 133 MHz, spread over the logic area of about 1.74 mm2,
so the current density is J = 72 mA/mm2 (7.2e-8 A/um2).

==============  =========  =====================  ============
Layer           Ohm/sq     DC limit               Width used
==============  =========  =====================  ============
Metal1          0.135      1 mA/um                0.44 um
Metal5          0.103      2 mA/um                1.6 um
TopMetal1       0.021      15 mA/um               2.2 um
Via1 to Via4    20 / cut   0.4 mA / cut           arrays
TopVia1         4 / cut    1.4 mA / cut           arrays
==============  =========  =====================  ============

*TopMetal1 straps.* The sign-off analysis feeds each net over its block pins,
which are the TopMetal1 straps themselves. To be safe against a chip that
connects them from TopMetal2 at one end only, we size the straps for that case.
A VDD strap serves a column as wide as the pitch p, so it carries
J p per um of length, and over the core height L = 1,110 um with a feed at one
end the drop is

  dV = J p (R_sq / w) L^2 / 2

For w = 2.2 um this stays under 35.5 mV (the budget less the rails and stacks
below) for p up to 84 um, so we take p = 75.6 um (20 rows), which gives 32 mV
(2.7%) with one feed and 8 mV (0.7%) with feeds at both ends. The strap end
carries J p L = 6.0 mA against the limit of 15 mA/um x 2.2 um = 33 mA.

*Rails and stacks.* A rail (0.307 ohm/um) serves one row height of cells,
2.7e-7 A per um, and is fed every 75.6 um. Its largest drop, midway between
two feeds, is i r p^2 / 8 = 0.06 mV, and each feed carries 21 uA. A via stack
from Metal1 to TopMetal1 has about 20 ohm (arrays of five cuts on Via1 to
Via4 under a 2.2 um strap, and one or two TopVia1 cuts), so it drops 0.4 mV.
Both are far from their current limits (0.44 mA on the rail, 0.4 mA per cut).

*SRAM straps.* By its Liberty model, a 256x32 SRAM takes up to 38 pJ per
access and a 256x64 about twice that, so at 133 MHz one macro draws at most
about 7 mA. At a pitch of 25.2 um four or five straps of each net cross a
macro, and each is fed from TopMetal1 every 75.6 um. A strap then carries well
under 1 mA against its limit of 2 mA/um x 1.6 um = 3.2 mA, and its drop
between two feeds is about 0.2 mV.

The whole grid thus drops under 9 mV (0.7%) with feeds at both ends of the
TopMetal1 straps. The floorplan stage checks that every supply pin of every
instance is on VDD or VSS and that each net's grid is connected, and the
placement stage repeats both checks after repair.

Scan plan
~~~~~~~~~

The block has eight full-scan chains. Chains 0 to 6 share the dsp_clk flops in
balanced lengths, and chain 7 holds the apb_clk flops, so no chain crosses a
clock domain. Every chain starts at its ``scan_in`` bit and ends at its
``scan_out`` bit. No chain may end on the first stage of a synchronizer.

After the floorplan and before the power grid is built, every flop is replaced
by its scan twin under the same instance name:

=====================  ======================
Synthesized            Scan
=====================  ======================
``sg13g2_dfrbp_1``     ``sg13g2_sdfrbp_1``
``sg13g2_dfrbp_2``     ``sg13g2_sdfrbp_2``
``sg13g2_dfrbpq_1``    ``sg13g2_sdfrbpq_1``
``sg13g2_dfrbpq_2``    ``sg13g2_sdfrbpq_2``
=====================  ======================

SCE of every scan flop and of every clock gate (``sg13g2_slgcp_1``) goes to
``scan_en``. Until the chains are stitched by location after global placement,
SCD is tied to the flop's own Q. That adds no cell and puts on each Q the one
extra load that the stitched chain will. The placement stage buffers
``scan_en`` by the usual fanout repair.

Placement
~~~~~~~~~

Global placement runs twice at a target density of 0.65: once without the
pins, then with the pins placed beside their logic, timing and routing driven.
Slew, capacitance and fanout repair and legal placement follow. The stage then
checks the placement, the supplies and the constraints, reports the area and
the slack at the slow corner, and saves the layout.

Checks
~~~~~~

The stages stop on:

* a warning while the SDC is read, such as a pattern that matches nothing;
* an endpoint without a timing check, unless a ``set_max_delay`` bounds it;
* a missing clock, a loop or a register with several clocks;
* an illegal macro as listed under Macros, or an illegal placement;
* a supply pin that is not on VDD or VSS, or a supply net whose grid is not
  connected.

``scripts/check_floorplan.tcl`` holds a placed layout to the plan: the placed
and the expected routed utilization, the aspect ratio, the macro edges,
orientations, pin edges, channels and halos, the pin sides, the routing and
supply layers, and the scan flops, their enables, clock domains and chain
count. ``scripts/check_macro_drivers.py`` reads a netlist and fails if a
register with an asynchronous clear drives an SRAM input pin, directly or
through the combinational logic of the pin's fan-in.
