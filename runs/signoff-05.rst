signoff-05: whole sign-off of the base layout of release 1.1, SIGNOFF PASS
==========================================================================

``signoff run signoff/txdfe.toml --record`` (sign-off command 1.6d) on the
final layout of run route-07: the RTL of commit 2ac026b, spare cells and the
timing ECO stage (flow of commit c6b5d78). Every check ran, DRC included, in
about 15 minutes, and the verdict was ``SIGNOFF PASS txdfe: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. The record check wrote
the run's 16 main figures to ``runs/signoff.csv`` in place of those of
signoff-04, so that the release run is held to this layout's figures. As
before, ``[decks] extra_rules = false`` leaves the kit's extra-rule decks out
(run drc-03 runs them apart on the same GDS), and density is not checked,
since the block draws no metal fill.

Excerpts of the report::

  goals die_area_um2                 2.4027e+06 (at most 2.403e+06)
  slack setup/func/slow_1p08V_125C   0.75693 ns (at least 0), u_energy.phase[1] to u_energy.u_cic.int2_q[21]
  slack output_setup/func/slow       1.0142 ns, u_predist.dac_i[4] to dac_i[4]
  slack hold/func/fast_1p32V_m40C    0.065251 ns (at least 0), u_capture.mem_en to u_capture.u_cap_ram.u_macro/A_MEN
  slack output_hold/func/fast        0.14869 ns, u_apb_bridge.pslverr to apb_pslverr
  slack setup/shift/slow_1p08V_125C  6.064 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk 0.14035 ns (at most 0.5), mean 1.635; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     117.69 ps (at most 150), 0 of 7869 pins over
  power total                        35 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir drop/VDD, drop/VSS              0.065333 %, 0.053333 % (at most 3)
  lvs top/txdfe                      compared 355976 instances, 59250 nets and 200 ports
  drc                                3 of 3 items passed (main deck; extra rules not run)
  coverage                           lines 98.9 %, branches 97.7 %
  mutants                            29 of 30 (all), 18 of 20 (control) caught
  figures: placed_cells 58910, utilisation_pct 52.6, wire_length_um 3.042e6

==========================================  ==============  ==============
Figure                                      signoff-04      signoff-05
                                            (release 1.0)   (release 1.1)
==========================================  ==============  ==============
layout                                      route-06        route-07
die area (um2)                              2,402,650       2,402,650
setup, func, slow (ns)                      +0.667          +0.757
hold, fast (ns)                             +0.094          +0.065
setup, shift, slow (ns)                     +5.940          +6.064
DAC output setup (ns)                       +0.934          +1.014
mean dsp_clk arrival, slow / fast (ns)      1.708 / 0.710   1.635 / 0.712
port registers from the mean (ns)           0.120           0.140
clock slew at registers, typical (ps)       116             118
power, workload, typical (mW)               35.06           35.00
IR drop VDD, VSS (%)                        0.056, 0.054    0.065, 0.053
placed cells, fill aside                    57,773          58,910
utilization                                 51.8%           52.6%
wire length (m)                             3.016           3.042
==========================================  ==============  ==============

Hold moved from +0.094 to +0.065 ns because the last repair now pads only the
endpoints under its margin of 0.05 ns, where the repair of release 1.0 padded
many that already met it; the worst path is again on an SRAM input of the
capture buffer. Setup and the DAC output gained 80 to 90 ps from a placement
that differs throughout, since the spare groups are fixed before the timed
placement pass. Power fell by 0.06 mW; the spare cells themselves draw
0.057 mW at full load (run power-07).

The notes that the command printed are those of signoff-04: the rtl check
rests on 20,000 random cycles for 799 of 23,999 compare points; LVS and DRC
take the kit's SRAMs as black boxes; IR uses ideal supplies at the block's
TopMetal1 pins; power leaves out glitches. The equivalence and rtl checks
needed no entry for the spare cells. The mutant survivors are those of
release 1.0 (LUT 0's A_MEN stuck at 1 in the draw of all modules; encoder
``edge_running`` and the predistorter's held-clear condition in the control
draw), with the arguments in the verification document.

The project's own checks on this layout are in run power-07.
