route-07: the base layout of release 1.1, with spare cells and the ECO stage
============================================================================

Release 1.1 rebuilds every layer of release 1.0 from the same RTL (commit
2ac026b) with two changes to the flow. The placement stage puts 28 groups of
spare cells among the logic after the first global placement, before the
scan chains are stitched (``flow/spares.tcl``, the specification's section
Spare cells). The routing stage no longer ends with a repair on the layout
tool's own extraction; the timing ECO stage (``flow/eco.tcl``) follows it on
sign-off's parasitics and writes the final layout ``6_final``. Synthesis,
the floorplan, the grid, the clock tree settings and the routing settings are
those of release 1.0.

The placement stage reports each group and the reach of the groups for each
unit:

::

  [INFO FLW-0606] Spare group spare_g00 at 163 206 um: 29 cells, clock from u_energy.u_run_gate.u_cell.
  ...
  [INFO FLW-0607] 812 spare cells in 28 groups.
  [INFO FLW-0608] Spares for u_encoder    nearest group   11 um from a register,  25% of 233 registers within 100 um, all within 202 um.
  [INFO FLW-0608] Spares for u_mask_fir   nearest group    1 um from a register,  36% of 1714 registers within 100 um, all within 214 um.
  [INFO FLW-0608] Spares for u_predist    nearest group    1 um from a register,  33% of 1365 registers within 100 um, all within 208 um.
  [INFO FLW-0407] Scan chain 0: 1111 flops on dsp_clk, ...
  [INFO FLW-0407] Scan chain 7: 88 flops on apb_clk, ...

Every unit has a group within 17 um of one of its registers. The four
groups on the energy detector's clock are the only ones whose spare gates
see clock edges while listening.

The spare flops first made the placement stage stop: with the spare gates'
functional enable on a tie cell, the timer took the 112 spare flops as
unclocked in functional mode and their SCD pins as unconstrained (``Warning:
There are 112 unclocked register/latch pins`` and ``FLW-0005 162
unconstrained endpoints``). Sign-off's constrained check runs the same
check, so the enable now comes from a fifth scan flop in each group whose D
is tied low. It loads 0 on its first clock edge and holds the gate shut, and
the timer sees a clocked gate.

The routing stage's last global route had no overflow, its tightest gcell
area at 86% (near group spare_g00 in the energy detector's corner). On
sign-off's parasitics the ECO stage found one hold endpoint under its margin
(+0.046 ns at the fast corner) and nothing else:

::

  [INFO FLW-0041] Checks short of the flow's margins on the routed layout: 0 setup, 1 hold, 0 slew, 0 capacitance, 0 fanout.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO FLW-0043] 1 cells changed, 2 nets to route again.
  [INFO FLW-0045] ECO: 1 cells added, 0 resized, 0 moved, 0 removed.
  [INFO FLW-0041] Checks short of the flow's margins after the ECO: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout.

=========================================  ==============  ==============
Figure                                     route-06 (1.0)  route-07 (1.1)
=========================================  ==============  ==============
routed cells, fill aside                   57,773          58,910
of which spare cells                       0               812 (140 flops)
spare cell area                            0               16,155 um2
utilization, routed                        51.8%           52.6%
dsp_clk scan chains (flops)                1,091 / 1,092   1,111 / 1,112
chain wire, flop to flop                   143 mm          157 mm
hold buffers in the layout                 652             713
hold buffers after detailed routing        94 (old)        1 (ECO stage)
global route overflow, router violations   0, 0            0, 0
flow: setup / hold after routing (ns)      +0.43 / +0.10   +0.45 / +0.055
=========================================  ==============  ==============

Built twice from the committed scripts, into ``build/txdfe`` and into a
scratch folder, the layout gave the same final DEF (md5 703bf382...). The
picture is ``route-07.png``; ``route-07-spares.png`` (``make picture``) draws
the spare cells red over the placement, the other cells grey and the macros
blue.

.. image:: route-07.png

.. image:: route-07-spares.png

The sign-off of this layout is run signoff-05, its power states run power-07.
