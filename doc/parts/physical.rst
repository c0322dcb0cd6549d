Physical design
---------------

The block is laid out flat in a rectangle of aspect 1.6, long axis west to
east, so that the transmit data flow runs along its length from the controller
pins on the west edge to the DAC pins on the east edge. The SRAMs line the
north and south edges with their pins towards the centre, and the logic fills
the band between the two macro rows. The flow stages are Tcl scripts in
``flow/`` that use the layout tool's commands; ``flow/settings.tcl`` holds
every number below, arranged by stage, and ``tools/tools.mk`` the command
lines. The stages are floorplan, placement with scan stitching, clock tree,
routing and GDS; each saves its database, a DEF and a netlist in
``build/txdfe`` (``2_floorplan`` to ``5_route``, then ``6_final.gds``), and
runs again only when its own scripts, its input or the constraints change.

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

The grid has Metal1 rails (0.44 um) along the rows, horizontal Metal5 straps
1.6 um wide across the core, upright TopMetal1 straps 2.2 um wide, and Metal5
straps over every SRAM. In both strap layers VDD and VSS are 37.8 um apart
(75.6 um from one VDD strap to the next, 20 rows). The core's Metal5 straps
lie between two rails, 13.6 um above the core's edge and every 37.8 um from
there, and stop at the SRAMs' halos. The rails join each TopMetal1 strap by a
via stack where they cross, and each Metal5 strap joins every TopMetal1 strap
it crosses, so the two strap layers form a mesh. The TopMetal1 straps are the
block's supply pins, and TopMetal2 is left to the chip, which keeps its lines
at least 5 um apart. Over each SRAM, Metal5 straps 1.6 um wide at a pitch of
25.2 um cross its upright Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``) and are joined to them and to the TopMetal1 straps above.
``VDDARRAY!`` and ``VDD!`` are connected to VDD.

The first grid left the core's Metal5 straps out, because the grid generator
stopped on them with PDN-0178 and PDN-0179: it found Metal1 "channels" that it
could not repair, spanning the whole band between the macro rows and the
stretches beside the macros. The cause was the connection asked for between
Metal1 and Metal5. The rails and the Metal5 straps both run west to east, so
they never cross and no via can join them; the grid generator then takes
every rail as a channel that the next layer of its grid leaves unconnected,
and no added strap of that layer can mend it. Neither the strap pitch and
offset against the macro halos nor the channels between the macros was at
fault: with the rails joined to TopMetal1 directly (via stacks through Metal2
to Metal5 at each crossing) and the Metal5 straps joined to TopMetal1 alone,
the same straps build with no warning, and both nets pass the connectivity
check. The Metal5 straps sit between the rails, so no strap covers a via stack
of the other net. They take 2 x 1.6 um of every 75.6 um of Metal5 (about 5%
of its tracks with spacing), against the global router's 15% reserve on that
layer. Signals route on Metal2 to Metal5, and nothing but supply uses
TopMetal1 or TopMetal2.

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

*Metal5 straps.* The current reaches the rails through the TopMetal1
straps and their stacks, so a Metal5 strap only evens out the TopMetal1
straps it crosses. Between two TopMetal1 straps of its net (75.6 um) it
carries at most the current of the column it crosses, J p x 75.6 um, about
0.4 mA, against 2 mA/um x 1.6 um = 3.2 mA; its drop over that length is about
2 mV at most. The same width serves over the SRAMs (below).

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
``scan_en``. Until the chains are stitched, SCD is tied to the flop's own Q.
That adds no cell and puts on each Q the one extra load that the stitched
chain will.

The chains are stitched by location after the first global placement, before
the pins are placed again, so that the scan pins land beside the ends of their
chains and the timed placement sees the chain wires. The flops of each clock
are found by tracing their clock pins back through buffers, inverters and
clock gates to dsp_clk or apb_clk. Each clock's flops are ordered along a
serpentine of horizontal bands eight rows (30.24 um) high, west to east in one
band and back in the next. The dsp_clk order is cut into seven pieces of equal
length (1,028 or 1,029 flops), so that each chain covers one stretch of the
core, and the apb_clk flops (88) form chain 7 in the same order. scan_in[k]
feeds the first SCD, each Q the next SCD, and the last Q drives the buffer of
scan_out[k] in place of its tie cell. A falling-edge flop would lead its chain
(there is none). A synchronizer's first stage (the ``meta`` flops of sync_2ff,
of the reset synchronizers and of apb_reset) at either end of a chain trades
places with the nearest other flop of that chain, so none starts or ends one;
the stage stops if it can't. The chains measure about 143 mm from flop to flop
in all, some 20 um a link. Once stitched, the scan ports are live in the
functional constraints too, which time them at 0 ns against their chain's
clock at the pin; ``signoff/txdfe.toml`` states that budget for them.

Placement
~~~~~~~~~

Global placement runs twice at a target density of 0.65: once without the
pins, then, after the scan stitching, with the pins placed beside their logic,
timing and routing driven. Before the second pass every port gets a buffer of
its own (sign-off asks one at each port that switches); ``scan_en`` and
``test_mode``, which the functional constraints hold constant, get theirs
(``sg13g2_buf_4``) by hand, and the repair after placement builds the
``scan_en`` tree below it, as it does for ports under case analysis when told
so. Slew, capacitance and fanout repair and legal placement follow. The stage
then checks the placement, the supplies and the constraints, reports the area
and the slack at the slow corner, and saves the layout. Its netlist
(``3_place.v``) is the one that the equivalence check proves.

Timing modes and corners
~~~~~~~~~~~~~~~~~~~~~~~~

From the clock tree on, each stage times both modes (``func`` and ``shift``,
each from its SDC) at the slow corner (slow_1p08V_125C, with the SRAMs' slow
view) and the fast one (fast_1p32V_m40C for the cells, the SRAMs' fast view at
-55 C), four scenes in all. Repair works on all four: setup binds at the slow
corner, hold at the fast one, and the ``shift`` scenes add the scan paths and
the ``scan_en`` tree, which the functional mode holds still.

Clock tree
~~~~~~~~~~

dsp_clk and apb_clk each get a tree of buffers of one family. IHP's fanout
limit of 8 binds clock cells too, so leaf clusters hold at most 8 sinks. The
tree's skew is bounded at 0.25 ns, which keeps the registers at the ports well
within sign-off's bar (500 ps of the mean arrival in a block with macros) and
leaves the tree little skew to spend on data paths. The tree balances the SRAM
clock pins with the registers around them: at the slow corner they are
clocked at 1.60 to 1.64 ns, their read-data registers at 1.55 to 1.60 ns.

After the tree, ``clock_tree_built`` is set and both SDCs are read again, so
that the port budgets of ``at_mean_arrival`` count from the mean arrival of the
built tree at each corner. Setup is then repaired, then hold with a margin of
0.1 ns at every endpoint, which IHP's SRAM inputs need, and the cells are
legalized again.

=====================================  =================================
Figure (slow corner, estimated wires)  Value
=====================================  =================================
dsp_clk sinks, clock cells             7,206, 1,376
dsp_clk insertion delay                1.51 to 1.72 ns
dsp_clk skew by the tree               0.21 ns
apb_clk sinks, clock cells             88, 17
apb_clk insertion delay                0.51 to 0.52 ns
Largest clock slew at a register       95 ps
Hold buffers                           406
=====================================  =================================

The DAC budget asks an insertion delay under about 2.5 ns (7.518 ns less the
DAC's 3.4 ns, the clock uncertainty, the register's clock-to-output and its
port buffer). On the routed layout sign-off reads a mean dsp_clk arrival of
1.63 ns at the slow corner, 0.70 ns at the fast one, and puts every register
at a port within 74 ps of that mean.

Routing
~~~~~~~

Global routing runs on Metal2 to Metal5 with the tracks of the floorplan
(0.48 um on Metal1, Metal3 and Metal5, 0.42 um on Metal2 and Metal4) and
reserves 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for what
detailed routing needs around pins and vias; at this size that took under half
the detailed routing time of a flat 20%. Setup and hold are repaired again on
the global routes' parasitics, the cells are legalized and the moved nets
routed again. Antennas are repaired on the global routes with a margin of 10%
of each ratio (diodes, ``sg13g2_antennanp``, and jumpers to higher metal), and
detailed routing cures what is left. The SRAMs' LEF states the antenna gate
area of their inputs, so the router sees those nets whole. Setup and hold are
then repaired once more on extracted wires, again to a hold margin of 0.1 ns,
and the changed nets routed again: on the estimates of the global routes the
long wire from scan_in[2] at the south-west to the first flop of its chain
looked 65 ps faster than extraction found it, and sign-off saw it miss hold at
the fast corner by 40 ps. The rows are then
filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` alone, since the kit's
decap cells break rule M1.b. The stage stops on any marker of the router's
check or any antenna violation after the fill, and reports timing on
extracted wires. The routed netlist (``5_route.v``) leaves the fill cells out.

GDS
~~~

The routed DEF is streamed with the kit's layer map (``sg13g2.map``): wires,
vias and pins of the DEF go to their GDS layers, pins on datatype 2 with their
labels, and each cell is replaced by its layout from the kit's GDS files. The SRAMs' empty bit-cell
frames are the only cells without a layout; any other stops the stage. On IHP
the pins are drawn on the kit's own pin datatype, so no pin shapes need to be
copied to another datatype.

Results
~~~~~~~

The figures of the routed layout, as the flow reports them (timing on
extracted wires, both modes), and as sign-off's slack, electrical and clocks
checks read it:

==========================================  ===========================
Figure                                      Value
==========================================  ===========================
Cells, fill aside (macros aside)            60,679
Registers, clock gates                      7,290, 352
Clock buffers                               1,393
Repair buffers and inverters                5,936
Antenna diodes                              51
Utilization (cells and macros over core)    48%
Global routing overflow                     0 (from 1,962 tracks at
                                            the first routes)
Router violations after detailed routing    0
Antenna violations                          0
Worst setup slack, slow corner              +0.64 ns, TNS 0
Worst hold slack, fast corner               +0.13 ns, TNS 0
Signal wire                                 2.39 m
Sign-off setup slack (func, slow)           +0.83 ns
Sign-off hold slack (fast)                  +0.126 ns
Sign-off clock skew, clock slew (typical)   0.125 ns, 56 ps
==========================================  ===========================

Run times on 8 threads, with synthesis: floorplan 2 s, placement with
stitching 12 s, clock tree and repair 42 s, routing 31 s, GDS 11 s.

Checks
~~~~~~

The stages stop on:

* a warning while the SDC is read, such as a pattern that matches nothing;
* an endpoint without a timing check, unless a ``set_max_delay`` bounds it;
* a missing clock, a loop or a register with several clocks;
* an illegal macro as listed under Macros, or an illegal placement;
* a supply pin that is not on VDD or VSS, or a supply net whose grid is not
  connected;
* a scan chain that would start or end on a synchronizer's first stage, or a
  clock that no scan flop is on;
* after routing, any marker of the router's own check or any antenna
  violation.

``scripts/check_floorplan.tcl`` holds a placed layout to the plan: the placed
and the expected routed utilization, the aspect ratio, the macro edges,
orientations, pin edges, channels and halos, the pin sides, the routing and
supply layers, and the scan flops, their enables, clock domains and chain
count. It traces every chain from its scan_out back to its scan_in, through
buffers, and fails where a chain ends elsewhere or passes a flop twice, where
a scan flop is on no chain, where a chain mixes clocks or chain 7 is not on
apb_clk, where the dsp_clk chains differ by more than one flop, and where a
chain starts or ends on a synchronizer's first stage.
``scripts/check_macro_drivers.py`` reads a netlist and fails if a register
with an asynchronous clear drives an SRAM input pin, directly or through the
combinational logic of the pin's fan-in.
