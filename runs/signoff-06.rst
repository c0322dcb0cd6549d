signoff-06: whole sign-off of change eco1 (release 1.2), SIGNOFF PASS
=====================================================================

``signoff run signoff/txdfe_eco1.toml --record`` (sign-off command 1.6d) on
the layout of run eco1-01: release 1.1's final layout with change eco1 in
metal, the patched sources of ``build/eco1/src`` and their synthesized
netlist as the equivalence reference. Every check ran, DRC included, in
about 19 minutes (a DRC of the extra rules ran beside it), and the verdict
was ``SIGNOFF PASS txdfe_eco1: 30 passed; not applicable: rebuilt, levels,
faults, record``. The record check wrote the 16 main figures under the name
``txdfe_eco1`` into ``runs/signoff.csv``, beside the rows of ``txdfe``
(release 1.1), so that the release run of the change is held to them.

The frozen check compared the layout with release 1.1's final DEF::

  frozen  base_layers   0 changes
  frozen  ports, pins, pin_order, outline   0 changes
  frozen  layer/TopVia1, layer/TopMetal1    0 changes
  figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 70

Sign-off counts 70 rerouted nets where the stage lists 64 whose pins
changed. The other 6 are nets that the stage left alone and whose wiring
still differs, which fits the router moving neighbouring wires; they were
not traced one by one. Other excerpts::

  slack setup/func/slow_1p08V_125C   0.75693 ns (at least 0), u_energy.phase[1] to u_energy.u_cic.int2_q[21]
  slack output_setup/func/slow       1.0142 ns, u_predist.dac_i[4] to dac_i[4]
  slack hold/func/fast_1p32V_m40C    0.06526 ns (at least 0), u_capture.mem_en to u_capture.u_cap_ram.u_macro/A_MEN
  slack setup/shift/slow_1p08V_125C  6.0594 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk 0.14045 ns (at most 0.5), mean 1.635; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     117.69 ps (at most 150), 0 of 7869 pins over
  equiv                              6 of 6 items passed (7,733 registers against the change's netlist)
  rtl                                7 of 7 items passed; 801 of 24002 compare points rest on 20000 random cycles
  gatesim                            20 of 20 items passed (ten runs, synthesized and final netlists, four starts each)
  power total                        35 mW on the run test=workload,cases=cases, mode func, corner typ_1p20V_25C
  ir drop/VDD, drop/VSS              0.065333 %, 0.053333 % (at most 3)
  lvs top/txdfe                      compared 355976 instances, 59250 nets and 200 ports
  drc                                3 of 3 items passed (main deck; extra rules in drc-04)
  coverage                           lines 98.9 % (1812 of 1832), branches 97.7 % (837 of 857)
  mutants                            29 of 30 (all), 18 of 20 (control) caught

The change's worst paths are release 1.1's: no new path is the worst in any
mode or corner.

==========================================  ==============  ==============
Figure                                      signoff-05      signoff-06
                                            (release 1.1)   (release 1.2)
==========================================  ==============  ==============
layout                                      route-07        eco1-01
setup, func, slow (ns)                      +0.757          +0.757
hold, fast (ns)                             +0.065          +0.065
setup, shift, slow (ns)                     +6.064          +6.059
DAC output setup (ns)                       +1.014          +1.014
mean dsp_clk arrival, slow / fast (ns)      1.635 / 0.712   1.635 / 0.712
port registers from the mean (ns)           0.140           0.140
clock slew at registers, typical (ps)       118             118
power, workload, typical (mW)               35.00           35.00
IR drop VDD, VSS (%)                        0.065, 0.053    0.065, 0.053
placed cells, fill aside                    58,910          58,910
utilization                                 52.6%           52.6%
wire length (m)                             3.042           3.046
synthesized cells (reference netlist)       50,937          51,111
bench runs                                  9               10
==========================================  ==============  ==============

The mutant draw on the patched RTL put no mutant into the new logic; the
three survivors are release 1.1's (an SRAM enable that only costs power,
and two control mutants with the arguments in the verification document).
The new run lbt_last and five faults made by hand in the new RTL (run
eco1-02) cover that logic instead.
