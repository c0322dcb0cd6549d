region-01: the transmit region clock gate on the RTL, in synthesis and placement
================================================================================

The transmit units now take dsp_clk through one gate near the root,
``u_tx_gate``, so that the part of the tree that reaches only them can stop
in OFF and LISTEN (specification, section Transmit region clock). The gate
opens for srst and for each unit's clock request. This run checks the RTL
of commit e5a8f1e with the bench, the region proof and the equivalence
check, and looks at the first synthesis and placement. The clock tree is
not built here.

=====================================  ============================================================
Check                                  Result
=====================================  ============================================================
``make function``                      lock, design and bench pass, bench unchanged
``make region-proof``                  induction step proven at length 3, 1 min 51 s
``REGION_HOLD=hold_ok``                every one of 4,777 flop bits holds: proven at length 3, 22 min
``make equiv`` (placed netlist)        EQUIVALENT
region enable on the bench             high for 0 of 8,646 listen-window cycles, 2,900 of 2,900 in
                                       CW, 18,000 of 18,000 at full load
=====================================  ============================================================

The bench figures come from a monitor of ``tx_clock_en`` compiled with the
bench, which is not part of the project.

Synthesis, against the same flow at the fork point 8ddf211:

==================  ============  ============
Figure              8ddf211       e5a8f1e
==================  ============  ============
synth_cells         51,001        50,993
logic_cells         49,630        49,648
registers           7,730         7,730
area (um2)          1,043,324.8   1,042,682.1
worst slack (est.)  -2.769        -2.066
==================  ============  ============

No register was added. The placed layout reads +0.47 ns (func, ideal
clocks) and 1,206,132 um2 at 52%. The region gate's worst enable path is
3.33 ns from ``u_regs.edge_req``, +3.73 ns on ideal clocks, with the gate
placed at (1044, 529) um. Moved by hand beside the dsp_clk pin at
(1925, 654) um and left unbuffered, the same path arrives at 4.75 ns, +1.95
ns, which leaves about +0.65 ns after the sources' insertion of some 1.3 ns.

How the proof was seen to fail
------------------------------

Each bad input is a copy of the RTL with one term taken out of a clock
request, run through the same target, for example::

  cp -r rtl build/region_bad/
  sed -i 's/run_en | run_q | coef_we;/run_en | run_q;/' build/region_bad/rtl/mask_fir.sv
  make region-proof RTL_FILES="<the design's files under build/region_bad/>" REGION=build/region_bad/proof

which ends in::

  [base case 8] Solving problem with 2784897 variables and 7683288 clauses..
  SAT temporal induction proof finished - model found for base case: FAIL!
  ERROR: Called with -verify and proof did fail!
  make: *** [Makefile:208: region-proof] Error 1

In the counterexample srst is high for steps 1 to 4, the register file
decodes a host access in steps 6 and 7 while the scheduler is in OFF, and
in step 8 coef_we is high with the region enable low, so the coefficient
write would be lost.

====================  ===============================================
Term taken out        Result
====================  ===============================================
mask_fir coef_we      counterexample at step 8 (FIR_COEF write in OFF)
encoder armed         counterexample at step 6 (first tick after reset)
encoder tbl_stage2    counterexample at step 10 (edge table write)
encoder tbl_rvalid    counterexample at step 11 (edge table write)
====================  ===============================================

Taken out one at a time from the first version of the requests (commit
a14a886), the encoder's env_valid and underrun and the valid pulses of the
mask filter and the halfband still proved, so commit e5a8f1e drops them.

Not checked here: the clock tree and its balance with the gate in place,
the layout's timing after the tree, the four-state reset script and the
power-state rules on a layout, and the power itself. The placer put the
region gate at the middle of the die, not beside the dsp_clk pin.
