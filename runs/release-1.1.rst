release-1.1: txdfe release 1.1, the base for metal-only changes
===============================================================

Release 1.1 is commit 1c95ac9: the RTL of commit 2ac026b (frozen, as in
release 1.0), the bench of commit 4f12277, and the flow of commit 1c95ac9,
which builds the layout of run route-07 with its spare cells and the timing
ECO stage. Its layout stages are those of commit 251cf93; the last commit
changed only the read-back of the views. ``runs/signoff.csv`` holds the
figures of that layout (run signoff-05). The commits after it change records
and documents only. Release 1.0 stays buildable from its own commit
(4f12277).

Verdict
-------

``signoff run signoff/txdfe.toml --release --out build/signoff/release``
(sign-off command 1.6d) on the final layout of route-07 in ``build/txdfe``,
with the locked limits, their outline goal and an empty ``tb/pending``, in
15 minutes on this machine::

  SIGNOFF PASS txdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpts of the report::

  goals die_area_um2                 2.4027e+06 (at most 2.403e+06)
  record                             18 of 18 items passed (every figure within its bound of signoff-05's)
  slack setup/func/slow_1p08V_125C   0.75693 ns (at least 0)
  slack output_setup/func/slow       1.0142 ns, u_predist.dac_i[4] to dac_i[4]
  slack hold/func/fast_1p32V_m40C    0.065251 ns (at least 0), u_capture.mem_en to u_capture.u_cap_ram.u_macro/A_MEN
  clocks port_skew/func/slow/dsp_clk 0.14035 ns (at most 0.5), mean 1.635; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     117.69 ps (at most 150), 0 of 7869 pins over
  power total                        35 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir drop/VDD, drop/VSS              0.065333 %, 0.053333 % (at most 3)
  lvs top/txdfe                      compared 355976 instances, 59250 nets and 200 ports
  coverage                           lines 98.9 %, branches 97.7 %
  mutants                            29 of 30 (all), 18 of 20 (control) caught
  drc                                3 of 3 items passed (main deck)

The figures equal those of signoff-05 on the same layout, which recorded
them before this run (review finding E5).

Against release 1.0
-------------------

==========================================  ==============  ==============
Figure                                      release 1.0     release 1.1
==========================================  ==============  ==============
layout                                      route-06        route-07
placed cells, fill aside                    57,773          58,910
spare cells                                 0               812
utilization                                 51.8%           52.6%
setup, func, slow (ns)                      +0.667          +0.757
hold, fast (ns)                             +0.094          +0.065
DAC output setup (ns)                       +0.934          +1.014
hold buffers (after routing)                652 (94)        713 (1)
power, workload, sign-off (mW)              35.06           35.00
CW, listening (power script)                39.5%, 14.6%    39.3%, 14.5%
dsp_clk scan chains (flops)                 1,091 / 1,092   1,111 / 1,112
IR drop VDD, VSS (%)                        0.056, 0.054    0.065, 0.053
==========================================  ==============  ==============

Extra-rule DRC
--------------

``make drc-extra`` ran the kit's extra-rule decks on the same GDS (run
drc-03): ``PASS drc 3 of 3 items passed, 5970 s``, 0 markers in every deck
(front, back, wells, extra0 to extra5).

Views
-----

``make views`` on the same layout wrote the 14 hand-off views into
``build/txdfe/views`` and read each one back (the SPEF files from the final
DEF, with the same extractor as the ECO stage)::

  View txdfe.gds: top cell txdfe, 265 cells, outline 1949.76 x 1232.28 um, 0 shapes on GDS layer 134
  View txdfe.lef: 1949.76 x 1232.28 um, 198 signal pins on Metal3/Metal2 at the edge, VDD 25 and VSS 26 stripes on TopMetal1, obstructions on Metal1 to TopMetal1, TopMetal2 free
  View txdfe.v: 58914 instances, 198 ports, 0 supply pins, 0 differences from the routed layout without its fill cells
  View txdfe_pwr.v: 58914 instances, 200 ports, 117832 supply pins, 0 differences from the routed layout without its fill cells
  View txdfe_func_slow_1p08V_125C.lib: cell txdfe, 198 pins as in txdfe.lef, 359 arc sets ..., clock to output 0.887 to 3.254 ns
  View txdfe_shift_fast_1p32V_m40C.lib: cell txdfe, 198 pins as in txdfe.lef, 398 arc sets ..., clock to output 0.356 to 1.445 ns
  View txdfe.v, txdfe_slow_1p08V_125C.spef, txdfe_func.sdc: func at slow_1p08V_125C, 58914 instances linked, every driver annotated, worst setup slack 0.450 ns, worst hold slack 0.197 ns
  View txdfe.v, txdfe_fast_1p32V_m40C.spef, txdfe_func.sdc: func at fast_1p32V_m40C, ..., worst setup slack 2.738 ns, worst hold slack 0.055 ns
  View txdfe.v, txdfe_fast_1p32V_m40C.spef, txdfe_shift.sdc: shift at fast_1p32V_m40C, ..., worst setup slack 6.962 ns, worst hold slack 0.055 ns

The first read-back of these views failed: the netlist view gives the spare
gates' outputs and the spare flops' Q_N a net that nothing loads, which the
extractor leaves out, and the check counted 560 such drivers as missing
parasitics. The check now passes an output that drives nothing, and still
fails on a SPEF with one routed net left out (commit 1c95ac9). As in release
1.0, the layout tool's timer reads the netlist views a little more
pessimistically than sign-off (hold 0.055 against 0.065 ns at the fast
corner, setup 0.450 against 0.757 ns at the slow one).

From a clean clone
------------------

``make signoff`` from a clean clone of commit 1c95ac9 (an empty ``build/``
that is no link, in a folder of its own) rebuilt synthesis, every layout
stage with the spare cells and the timing ECO stage, and the GDS, ran the
whole sign-off, the own checks and the views, and ended with exit 0 after
2,358 seconds (39 minutes)::

  SIGNOFF PASS txdfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  full load (MOD)         workload  160942 to 296266 bench  36.174  0.641  100.0%       -  -
  carrier held (CW)       cw        236122 to 257924 bench  14.226  0.000   39.3%  <= 55%  pass
  carrier off, listening  listen     99539 to 164539 bench   5.248  0.000   14.5%  <= 15%  pass
  Rules: pass
  RESULT PASS

Its final DEF was byte for byte the released one (md5 703bf382...), as were
the builds in ``build/txdfe`` and in two scratch folders. The scan shift,
reset, latency, utilization and hold-buffer scripts passed with the figures
of run power-07, and the views step printed the same summary lines as in
``build/txdfe``. A second ``make views`` in the clone found every view up to
date. The clone stood apart from the locked limits, so its lock check was
not applicable; the release run above compared them.

The CI command (``.ci/run``, which runs ``make check``) passed on a clean
clone of commit 1c95ac9, with an empty environment apart from ``PATH``,
``PDK_ROOT`` and ``FLOW_HOME`` and a HOME that does not exist, in 381
seconds.

What was not run
----------------

* The kit's extra-rule DRC decks are not part of the release run (the
  command leaves them out above 10,000 cells); they ran apart as above.
* Density rules: no metal fill is drawn in the block.
* No metal-only change was made on this base; the spare groups, the
  metal-only stage and its frozen-layout check are not exercised yet.
* The SRAMs are black boxes in LVS and DRC; IR uses ideal supplies at the
  TopMetal1 pins, and the drop with one feed at one end of each strap is a
  calculation (2.7%, the specification, section Power grid).
* No top-level integration was run against the LEF and timing models; they
  were read back and linked in a wrapper only.
* Power leaves out glitches and takes the SRAMs from their Liberty views.
