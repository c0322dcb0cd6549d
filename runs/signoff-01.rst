signoff-01: sign-off on the routed layout of commit 892e20f
============================================================

Every check of the sign-off command but ``drc`` ran on the routed layout
built from commit 892e20f (``signoff run signoff/txdfe.toml --only`` with all
other checks, ``--record``), and all 28 that apply passed. The verdict is
SIGNOFF PARTIAL, because ``drc`` ran apart (see below). ``frozen``,
``rebuilt``, ``levels`` and ``faults`` had nothing to judge; ``record`` wrote
runs/signoff.csv.

Excerpts of the report::

  slack setup/func/slow_1p08V_125C    0.80768 ns (at least 0), u_energy.u_chfir.step[3] to u_energy.u_chfir.acc[30]
  slack hold/func/fast_1p32V_m40C     0.13805 ns (at least 0), u_mask_fir.history[49][4] to u_mask_fir.history[50][4]/SCD
  slack setup/shift/slow_1p08V_125C   6.2103 ns (at least 0)
  clocks port_skew/func/slow/dsp_clk  0.047626 ns (at most 0.5), 0 of 95 port registers over
  size cells                          49696 cells (at most 93000), buffers and ties aside; 62000 planned
  coverage lines                      98.904 % (at least 90), 1805 of 1825
  coverage branches                   97.655 % (at least 90), 833 of 853
  mutants all                         96.667 % (at least 85), 29 of 30 caught
  mutants control                     85 % (at least 70), 17 of 20 caught
  gatesim                             every run passes on the synthesized and final netlists from seed1-3 and ones
  routing                             0 of 65561 signal nets open, 0 violations, 0 shorts
  power total                         36.23 mW on test=workload, typ_1p20V_25C
  ir drop/VDD                         0.0635 % (at most 3); drop/VSS 0.062583 %
  lvs top/txdfe                       429031 instances, 65563 nets and 200 ports compared; 0 opens, 0 shorts

Notes the command printed: the equivalence of the final netlist with the
RTL rests on 20,000 random cycles for 720 of 22,682 compare points (the
energy filter's accumulator); the SRAM macros are black boxes to LVS; the IR
drop is static with ideal supplies at the 27 TopMetal1 pin shapes of each
rail, so it shows little of what the chip's own grid will add.

DRC was run apart (``--only drc``) because its extra-rule decks take hours
at this size. On the layout of run route-01 the main deck and four of the six
extra-rule parts ended with no marker, and two parts (extra0 and extra4) had
not finished after 90 minutes when that run was stopped. A second DRC run,
on the layout of commit 2ac026b (before the scan-end gates of 892e20f, which
add 16 cells), was still running when this record was written. DRC is
therefore open and listed in tb/pending.

The project's own checks on the same layout (``make own-checks``): the scan
shift through all eight chains (7,729 flops), the reset from an unknown state
(dsp outputs known from the third dsp_clk edge), the latencies (mixer to DAC
7, L_CMD 1,287, frame end 1,223) and the utilization (48.6%, outline at 52%
and 1.6:1: 1,980.48 x 1,239.84 um) all passed.
