power-09: the three power states on timed activity, and where the power goes
============================================================================

``make power`` on revision 2's baseline (route-08) with sign-off's typical
parasitics (signoff-07), bench of commit 6ff704e, scripts of da88f62: the
three bench power runs with zero delay on the routed netlist, as before, and
again on the routed netlist with the typical SDF (the kit's cell models with
their timing blocks, the SRAM models without ``FUNCTIONAL``). The whole run
took 50 minutes at four threads.

The SRAMs' read data changes 3.01 to 3.11 ns after their clock in the timed
runs, the SDF's clock-to-output delay, and the SDF's setup, hold and width
limits replace the model's fixed 1.0 ns checks (the SDF annotates all 57,152
cells; seen on a one-macro probe and on LUT 0 in the design, where DOUT moved
3.012 to 3.099 ns after A_CLK against an SDF range of 3.0119 to 3.0990 ns).
All three timed runs end in ``BENCH PASS`` with every bench check passing.
The only timing-check violations are setups at the first stages of the two
handshake synchronizers (workload 12, cw 24, listen 33 in the whole run), where the other clock's
level may change at any time; there are 0 elsewhere. The power tool
annotates 211,711 of 212,271 pins from the timed activity, all but the open
outputs of spare cells.

===============================  ==========================  =============  ========  ============  ================  ===========  =================
State                            Window (ns)                 Zero-delay mW  Timed mW  Glitch share  Zero-delay ratio  Timed ratio  Target
===============================  ==========================  =============  ========  ============  ================  ===========  =================
full load (workload)             160,945.344 to 296,269.344  35.927         49.871    28.0%         100%              100%         reference
carrier held (cw)                236,125.344 to 257,927.544  14.124         21.582    34.6%         39.3%             43.3%        at most 55%: pass
carrier off, listening (listen)  182,251.356 to 247,244.466  5.125          7.425     31.0%         14.3%             14.9%        at most 15%: pass
===============================  ==========================  =============  ========  ============  ================  ===========  =================

The targets are judged on the timed figures. Listening passes with 0.1
points in hand (7.425 mW against 15% of 49.871 mW, 7.481 mW). With the power
window in the first listen after power-up, as the bench had it before this
step, timed listening read 15.4% (7.685 mW), and release 1.1's layout gave
15.5% in a development run. The gating share is 98.9% (7,781 of 7,870 flops
behind 476 gates), and every power-state rule holds on the zero-delay
traces.

Every flop output toggles as often with delays as without, in every state::

  workload: 7870 outputs, 9562356 toggles zero-delay, 9562356 timed, 0 differ
  cw: 7870 outputs, 713660 toggles zero-delay, 713660 timed, 0 differ
  listen: 7870 outputs, 389407 toggles zero-delay, 389407 timed, 0 differ

The check did not pass at first, and each failure was a bench whose listen
run depended on when an APB transfer crossed the clocks, not a timing
fault of the layout:

* 479 outputs differed (ADC port and energy detector): the ADC tone started
  after APB writes that end an apb_clk cycle apart with and without delays,
  so the timed tone ran 3 cycles ahead. The tone's phase now follows the
  dsp_clk count, and each listen's carrier request rises on a fixed phase
  of 256 cycles.
* 197 differed: the channel filter's history has no reset, so the first
  listen after power-up ran on unknown words, X in the four-state timed run
  and random in the two-state zero-delay one. The window now lies in the
  second listen of the reference tone.
* 133 differed, in the energy detector's CIC integrators and the channel
  filter's accumulator, with every ENERGY result equal. The previous
  listen's carrier request had fallen after an APB read, so the listen
  ended a cycle apart and left the energy path's phase counter in another
  state; the next listen's phasor and decimation phase then started apart
  for a few cycles, and the integrators kept that offset. The request now
  also falls on a fixed phase of 256 cycles.

These runs were also how the check was seen to fail on a bad input: with the
bench of release 1.1's listen run it names 479 outputs through the script's
own functions (``u_adc_port.adc_i[0]`` 4159 against 4161).

Where the power goes
--------------------

``scripts/power_breakdown.py`` gives every cell to a group or unit, with
nothing unattributed in any state (0.00%, rows within 0.0001% of the power
tool's totals). By group, in mW:

====================================  =========  ==========  =======  ========  ===========  ============
Group                                 full zero  full timed  CW zero  CW timed  listen zero  listen timed
====================================  =========  ==========  =======  ========  ===========  ============
dsp_clk tree ahead of the unit gates  0.908      0.908       0.908    0.908     0.908        0.908
apb_clk tree                          0.014      0.014       0.014    0.014     0.014        0.014
gated clock tree (all units)          5.024      5.024       1.385    1.385     0.275        0.275
unit flops                            17.310     22.316      7.047    9.749     2.068        3.157
unit clock gates                      0.929      0.932       0.206    0.206     0.196        0.198
unit logic                            10.993     19.929      4.492    9.248     1.576        2.784
hold cells                            0.055      0.055       0.045    0.045     0.075        0.075
spare cells                           0.053      0.053       0.027    0.027     0.013        0.013
SRAM macros                           0.641      0.640       0.000    0.000     0.000        0.000
total                                 35.927     49.871      14.124   21.582    5.125        7.425
====================================  =========  ==========  =======  ========  ===========  ============

At full load the glitch share (28.0%) sits in the NCO's CORDIC, the
predistorter and the mixer; the clock trees, macros and hold cells do not
glitch. Leakage is 12.5 uW in every state. The dsp_clk tree ahead of the
unit gates (59 buffers, 0.908 mW) runs in every state.

Listening in detail (mW; full load 49.871 mW timed, 35.927 mW zero-delay):

================================================================  =============  ========  =========  =====================
Listening item                                                    Zero-delay mW  Timed mW  Glitch mW  Timed, % of full load
================================================================  =============  ========  =========  =====================
u_energy flops (879)                                              1.300          2.384     1.084      4.78
u_energy logic (5,234 cells)                                      1.526          2.732     1.206      5.48
u_energy gated tree and clock gates                               0.315          0.317     0.002      0.64
dsp_clk tree, transmit-only branches (15 buffers)                 0.185          0.185     0          0.37
dsp_clk tree, branches that also feed running units (44 buffers)  0.723          0.723     0          1.45
hold cells, ADC inputs (89, all toggle)                           0.070          0.070     0.000      0.14
u_adc_port, u_sched, u_regs                                       0.627          0.628     0.001      1.26
================================================================  =============  ========  =========  =====================

Budget for the recovery
-----------------------

The bar stays at 15% of full load on timed activity, 7.481 mW; an aim with
1.5 points in hand is 13.5%, 6.733 mW, so the recovery needs about 0.69
mW out of listening (with full load no higher than 49.871 mW).

====================================================================================================================  =============================================  ===========================
Candidate fix of listening                                                                                            Budget (mW)                                    Points of full load (timed)
====================================================================================================================  =============================================  ===========================
(a) region gate near the root on the transmit-only branches, less the buffers that balance the branches left running  at most 0.185 gross; about 0.1 net (estimate)  0.2 to 0.37
(b) the energy datapath's glitches (flops' D pins and logic)                                                          2.29 in all; half of it is 1.15                2.3 (for half)
(b') the energy datapath's zero-delay logic (operand gating of the shared multiplier)                                 part of 1.526                                  not estimated
(c) hold cells by class toggling in LISTEN (ADC inputs)                                                               at most 0.070                                  0.14
====================================================================================================================  =============================================  ===========================

A region gate can stop only the 15 buffers of branches that feed transmit
units alone; the other 44 buffers ahead of the gates also reach the energy
detector, the ADC port, the scheduler and the register file, which run in
LISTEN. Those transmit-only subtrees also clock the ungated run flops of
the halfband, mask filter and mixer and the edge table's clock (the gate's
enable must pass every edge that they need, H1), and the 0.3 ns of a region
gate asks for delay on the running branches to keep the skew bound, which
costs part of the saving (H5). The hold cells that toggle in LISTEN are
almost all the 89 on the ADC inputs, which the 0 ns minimum input delay
needs. So the aim of 1.5 points is supported only by the energy datapath:
its glitch power (2.29 mW) must come down by about a third, and (a) and (c)
together give at most 0.25 mW. These figures rest on the SRAMs' Liberty
power and on typical-corner activity.

Not run: the power-state rules on the timed activity (they are judged on
the zero-delay traces); a demonstration that windows on the rising edge
break the check.
