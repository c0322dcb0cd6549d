power-09: the three power states on timed activity, and where the power goes
============================================================================

``make power`` on revision 2's baseline (route-08) with sign-off's typical
parasitics (signoff-07), bench of commit 1701523, scripts of da88f62: the
three bench power runs with zero delay on the routed netlist, as before, and
again on the routed netlist with the typical SDF (the kit's cell models with
their timing blocks, the SRAM models without ``FUNCTIONAL``). The whole run
took 46 minutes at four threads, on a machine shared with a sign-off run.

The SRAMs' read data changes 3.01 to 3.11 ns after their clock in the timed
runs, the SDF's clock-to-output delay, and the SDF's setup, hold and width
limits replace the model's fixed 1.0 ns checks (the SDF annotates all 57,152
cells; seen on a one-macro probe and on LUT 0 in the design, where DOUT moved
3.012 to 3.099 ns after A_CLK against an SDF range of 3.0119 to 3.0990 ns).
All three timed runs end in ``BENCH PASS`` with every bench check passing.
The only timing-check violations are setups at the first stages of the two
handshake synchronizers (workload 12, cw 24, listen 35 in the whole run),
where the other clock's level may change at any time; there is none
elsewhere. The power tool annotates 211,711 of 212,271 pins from the timed
activity, all but the open outputs of spare cells.

===============================  ==========================  =============  ========  ============  ================  ===========  =================
State                            Window (ns)                 Zero-delay mW  Timed mW  Glitch share  Zero-delay ratio  Timed ratio  Target
===============================  ==========================  =============  ========  ============  ================  ===========  =================
full load (workload)             160,945.344 to 296,269.344  35.927         49.871    28.0%         100%              100%         reference
carrier held (cw)                236,125.344 to 257,927.544  14.124         21.582    34.6%         39.3%             43.3%        at most 55%: pass
carrier off, listening (listen)  182,251.356 to 247,244.466  5.124          7.426     31.0%         14.3%             14.9%        at most 15%: pass
===============================  ==========================  =============  ========  ============  ================  ===========  =================

The targets are judged on the timed figures. Listening passes with 0.1
points in hand (7.426 mW against 15% of 49.871 mW, 7.481 mW). With the
power window in the first listen after power-up, as the bench had it before
this step, timed listening was 15.4% (7.685 mW), and release 1.1's layout
gave 15.5% in a development run. The gating share is 98.9% (7,781 of 7,870
flops behind 476 gates), and every power-state rule holds on the zero-delay
traces.

The flop check fails on listen::

  workload: 7870 outputs, 9562356 toggles zero-delay, 9562356 timed, 0 differ
  cw: 7870 outputs, 713660 toggles zero-delay, 713660 timed, 0 differ
  listen: 7870 outputs, 389370 toggles zero-delay, 389498 timed, 133 differ:
    u_energy.u_chfir.acc[0]$_DFF_P_/Q 42 zero-delay, 52 timed
  RESULT FAIL: listen: 133 flop outputs toggle differently in the timed run

so ``make power`` ends with exit 1, and the miss stays listed. What was
found: the check first failed at 479 outputs, because the listen run's ADC
tone started after APB writes that end an apb_clk cycle apart with and
without delays; the tone now follows the dsp_clk count and each listen
starts on a fixed phase of 256 cycles. It then failed at 197 outputs,
because the channel filter's history has no reset and the first listen runs
on unknown words (X in the four-state timed run, random in the two-state
zero-delay one); the window now lies in the second listen. The remaining 133
lie in the energy detector's CIC integrators and delay registers and in the
channel filter's accumulator. The two zero-delay simulators agree with each
other on the nets compared (bits 0 and 2 of the accumulator), everything in front of the CIC (the ADC
port, the decimator, the mixer's operand registers, the phasor) toggles
alike with and without delays, the integrators' values drift apart from the
first window slice on, and every ENERGY result and verdict of the run is
equal. The cause was not found in this step; no timing check fired there.
The check's own failure on a bad input was seen with the bench of release
1.1's listen run (479 outputs differ, ``u_adc_port.adc_i[0]`` 4159 against
4161), through the script's own functions.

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
unit flops                            17.310     22.316      7.047    9.749     2.068        3.158
unit clock gates                      0.929      0.932       0.206    0.206     0.196        0.198
unit logic                            10.993     19.929      4.492    9.248     1.575        2.784
hold cells                            0.055      0.055       0.045    0.045     0.075        0.075
spare cells                           0.053      0.053       0.027    0.027     0.013        0.013
SRAM macros                           0.641      0.640       0        0         0            0
total                                 35.927     49.871      14.124   21.582    5.124        7.426
====================================  =========  ==========  =======  ========  ===========  ============

At full load the glitch share sits in the NCO's CORDIC (flops and logic
+7.83 mW together), the predistorter (+4.39 mW) and the mixer (+1.29 mW);
the clock trees, macros and hold cells do not glitch. Leakage is 12.5 uW in
every state. The dsp_clk tree ahead of the unit gates (59 buffers, 0.908 mW)
runs in every state and is 12% of timed listening.

Listening in detail (mW; full load 49.871 mW timed, 35.927 mW zero-delay):

================================================================  =============  ========  =========  =====================
Listening item                                                    Zero-delay mW  Timed mW  Glitch mW  Timed, % of full load
================================================================  =============  ========  =========  =====================
u_energy flops (879)                                              1.299          2.385     1.086      4.78
u_energy logic (5,234 cells)                                      1.525          2.732     1.207      5.48
u_energy gated tree and clock gates                               0.315          0.317     0.002      0.64
dsp_clk tree, transmit-only branches (15 buffers)                 0.185          0.185     0          0.37
dsp_clk tree, branches that also feed running units (44 buffers)  0.723          0.723     0          1.45
hold cells, ADC inputs (89, all toggle)                           0.070          0.070     0          0.14
hold cells, scan (35 of 180 toggle)                               0.005          0.005     0          0.01
u_adc_port, u_sched, u_regs                                       0.670          0.671     0.001      1.35
================================================================  =============  ========  =========  =====================

Budget for the recovery
-----------------------

The bar stays at 15% of full load on timed activity, 7.481 mW; an aim with
1.5 points in hand is 13.5%, 6.732 mW, so the recovery needs about 0.69 mW
out of listening (with full load no higher than 49.871 mW).

====================================================================================================================  =============================================  ===========================
Candidate fix of listening                                                                                            Budget (mW)                                    Points of full load (timed)
====================================================================================================================  =============================================  ===========================
(a) region gate near the root on the transmit-only branches, less the buffers that balance the branches left running  at most 0.185 gross; about 0.1 net (estimate)  0.2 to 0.37
(b) the energy datapath's glitches (flops' D pins and logic)                                                          2.29 in all; half of it is 1.15                2.3 (for half)
(b') the energy datapath's zero-delay logic (operand gating of the shared multiplier)                                 part of 1.525                                  not estimated
(c) hold cells by class toggling in LISTEN (ADC inputs)                                                               at most 0.070                                  0.14
====================================================================================================================  =============================================  ===========================

A region gate can stop only the 15 buffers of branches that feed transmit
units alone (0.185 mW); the other 44 buffers ahead of the gates also reach
the energy detector, the ADC port, the scheduler and the register file,
which run in LISTEN. Those transmit-only subtrees also clock the ungated run
flops of the halfband, mask filter and mixer and the edge table's clock
(the gate's enable must pass every edge that they need, H1), and the 0.3 ns
of a region gate asks for delay on the running branches to keep the skew
bound, which costs part of the saving (H5). The hold cells that toggle in
LISTEN are almost all the 89 on the ADC inputs (0.070 mW), which the 0 ns
minimum input delay needs. So the aim of 1.5 points is supported only by
the energy datapath: its glitch power (2.29 mW, 4.6 points) must come down
by about a quarter to a third, and (a) and (c) together give at most 0.26
mW. These figures rest on the SRAMs' Liberty power and on typical-corner
activity.

Not run: the power-state rules on the timed activity (they are judged on
the zero-delay traces); a demonstration that windows on the rising edge
break the check.
