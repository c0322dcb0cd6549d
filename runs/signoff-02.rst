signoff-02: sign-off on the routed layout of commit 25dd2f9
============================================================

The same run as signoff-01 (every check but ``drc``, with ``--record``) on
the layout of run route-03. All 28 checks that apply pass; the verdict is
SIGNOFF PARTIAL because ``drc`` ran apart and has not finished.

Excerpts of the report::

  slack setup/func/slow_1p08V_125C    0.74734 ns (at least 0), u_predist.g_tap[0].read_data[18] to u_predist.u_fold.acc_re[34]
  slack output_setup/func/slow        1.1908 ns, u_predist.dac_q[13] to dac_q[13]
  slack hold/func/fast_1p32V_m40C     0.13673 ns (at least 0), u_predist.u_fold.gain_fold[10] to u_predist.u_fold.gain_fold[2]/SCD
  slack setup/shift/slow_1p08V_125C   5.8787 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk  0.072251 ns (at most 0.5), 0 of 95 port registers over
  clocks slew/func/typ_1p20V_25C      57.246 ps (at most 150), 0 of 7729 pins over
  size cells                          49696 cells (at most 93000), buffers and ties aside; 62000 planned
  coverage lines / branches           98.904 % / 97.655 % (at least 90)
  mutants all / control               29 of 30 / 17 of 20 caught
  routing                             0 of 58597 signal nets open, 0 violations
  power total                         35.88 mW on test=workload, typ_1p20V_25C
  ir drop/VDD, drop/VSS               0.098917 %, 0.076083 % (at most 3)
  lvs top/txdfe                       361576 instances, 58599 nets and 200 ports; 0 opens, 0 shorts
  figures: clock_latency_ns 1.575, clock_skew_ns 0.143, port_skew_ns 0.081

The notes of signoff-01 apply unchanged (random cycles behind 720 compare
points of the rtl check, black-box SRAMs in LVS, ideal supplies for IR).
The project's own checks on this layout passed: scan shift through all eight
chains, reset from an unknown state, latencies (7, 1,287 and 1,223 cycles)
and utilization (51.8%).

DRC: the run on an earlier GDS (commit 2ac026b) started at 22:03 had not
finished its decks when this record was written; DRC stays open in
tb/pending.
