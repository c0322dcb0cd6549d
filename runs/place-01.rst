place-01: first floorplan and global placement of the whole design
===================================================================

The synthesized netlist (48,331 cells) went through the floorplan, the scan
swap, the grid and global placement with timing-driven settings, then slew,
load and fanout repair and legalization. The core was sized from the
synthesized area plus 15% for scan, the tree and repair, at a 1.6:1 aspect.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
core                                   1,999.68 x 1,251.18 um (2.502 mm2)
die                                    2,018.88 x 1,273.86 um
placed standard cells                  58,967
of which tie cells                     7,800 (7,418 tiehi, 382 tielo)
scan flip-flops                        7,290 (7,202 dsp_clk, 88 apb_clk)
clock gates                            352
cell area                              935,187 um2
utilization, placed                    47.0%
setup WNS / TNS, func                  +0.560 / 0.000 ns
setup WNS / TNS, shift                 +5.843 / 0.000 ns
hold WNS (ideal clocks, not repaired)  -0.592 ns
=====================================  ====================================

The floorplan check passed: SRAM rows on the north and south edges with their
pins facing the band, 40 um channels, every interface's pins on its edge, only
Metal1 to Metal5 for signals. The early sign-off run passed lock, sdc,
constrained and exceptions in both modes, and the placed netlist was proved
equal to the RTL.

The tightest endpoints, all in func: the predistorter's fold product
(u_predist.u_fold.prod_re/im, +0.56 ns), the energy CIC's first integrator
(+0.61 ns), the register file's read multiplexer (+0.61 ns), the NCO's fourth
CORDIC stage (+0.65 ns) and the encoder's sample counter (+0.66 ns). The
clock tree and routing usually take about 0.6 ns on this kit, so these are the
first candidates for another register stage.

One cell in eight is a tie cell. Every IHP flip-flop has a reset pin, and the
dsp domain resets synchronously, so each flop's RESET_B is tied high, and tie
repair gives each pin a tie cell of its own. Sharing a tie cell among up to
eight nearby flops (the kit's fanout limit) would remove about 6,500 cells.

Not run at this stage: the clock tree, routing, the whole sign-off, gate-level
simulation.
