signoff-03: whole sign-off of route-04, SIGNOFF PASS
====================================================

``signoff run signoff/txdfe.toml --record`` (sign-off command 1.6d) on the
routed layout of run route-04, commit 3203e7f (RTL of commit 2ac026b), with
the configuration and the empty ``tb/pending`` that commit b5cd036 then
committed. Every check ran, DRC included, in about 13 minutes on
this machine, and the verdict was ``SIGNOFF PASS txdfe: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. The configuration
sets ``[decks] extra_rules = false``: the kit's extra-rule decks are left out,
as a release of a design over 10,000 cells leaves them out; the command
prints that on every run. Density rules were not checked (no metal fill is
drawn in the block).

Excerpts of the report::

  slack setup/func/slow_1p08V_125C   0.66272 ns (at least 0), u_energy.u_chfir.read_ptr[1] to u_energy.u_chfir.acc[26]
  slack output_setup/func/slow       1.0736 ns, u_predist.dac_q[0] to dac_q[0]
  slack hold/func/fast_1p32V_m40C    0.13979 ns (at least 0), u_predist.g_tap[0].mem_din[17] to u_predist.g_tap[0].u_lut.u_macro/A_DIN[17]
  slack setup/shift/slow_1p08V_125C  5.8966 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk 0.10232 ns (at most 0.5), mean 1.597; 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C     118.45 ps (at most 150), 0 of 7729 pins over
  power total                        34.13 mW on the run test=workload, mode func, corner typ_1p20V_25C
  ir drop/VDD, drop/VSS              0.075333 %, 0.056417 % (at most 3)
  lvs top/txdfe                      compared 364187 instances, 58464 nets and 200 ports
  drc                                3 of 3 items passed, 784 s (main deck; extra rules not run)
  coverage                           lines 98.9 %, branches 97.7 %
  mutants                            29 of 30 (all), 17 of 20 (control) caught
  figures: clock_latency_ns 1.597, clock_skew_ns 0.249, port_skew_ns 0.157,
           utilisation_pct 51.4, placed_cells 58204, wire_length_um 2.729e6

Notes the command printed, unchanged from signoff-02: the rtl check rests on
20,000 random cycles for 798 of 23,999 compare points (energy filter and
hold registers); LVS and DRC take the kit's SRAMs as black boxes; IR uses
ideal supplies at the block's TopMetal1 pins; power leaves out glitches.

The project's own checks (``make own-checks``) on the same layout passed:
scan shift through all eight chains (7 x 1,091 to 1,092 dsp_clk flops, 88
apb_clk flops), reset from an unknown state (control outputs known from the
third dsp_clk edge), latencies (mixer to DAC 7 cycles, L_CMD 1,287,
frame end 1,223), utilization 51.4% (52% at 1.6:1 gives a core of
1,930.56 x 1,209.60 um), and the power states of run power-05.

The main DRC deck had also passed (0 markers) on the GDS of route-03 in a
run of its own before this one.

``make signoff`` from a clean clone of commit d51a63b (empty ``build/``, no
link) rebuilt synthesis, every layout stage and the GDS, ran the whole
sign-off and the own checks, and ended with exit 0 in 42 minutes on this
machine: ``SIGNOFF PASS txdfe: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults`` (the clone had no locked limits beside it, so lock
had nothing to compare; the record check passed, 18 of 18), and the same power
states (35.285 mW, 39.0%, 14.5%). Its routed DEF was byte for byte the one
signed off here.
