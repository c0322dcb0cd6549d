gate-01: open share of the listening set's clock gates by power state
=====================================================================

Input of the placed-set candidate (runs tree-02, route-10). ``scripts/gate_open.py``
(``make gate-open``) reads the routed netlist and the net activity of the
three timed power runs of release 2.0 (power-10, the bench's windows for each
state) and gives, for every clock gate whose clock comes from the dsp_clk pin
through buffers alone, the toggles of its gated clock against the root's:
1.0 is open every cycle. The 36 gates below are those on release 2.0's
listening branch (the region gate and what it clocks left out with
``--gate u_tx_gate.u_cell``); flops and gates are the sinks of each gate's
own tree.


==================================  =====  =====  =========  =======  =======  ================
Clock gate                          Flops  Gates  Full load  CW       Listen   Placed
==================================  =====  =====  =========  =======  =======  ================
u_adc_port.u_gate                   28     0      100.00%    100.00%  100.00%  with its flops
u_energy.u_chfir.u_acc_gate         32     0      0.00%      0.00%    20.26%   with its flops
u_energy.u_chfir.u_fir_i_gate       16     0      0.00%      0.00%    0.78%    by the clock pin
u_energy.u_chfir.u_fir_q_gate       16     0      0.00%      0.00%    0.79%    by the clock pin
u_energy.u_chfir.u_history_i_gate   0      44     0.00%      0.00%    0.78%    by the clock pin
u_energy.u_chfir.u_history_q_gate   0      44     0.00%      0.00%    0.78%    by the clock pin
u_energy.u_chfir.u_step_gate        13     0      0.00%      0.00%    22.60%   with its flops
u_energy.u_cic.u_comb_i_gate        39     0      0.00%      0.00%    0.78%    by the clock pin
u_energy.u_cic.u_comb_q_gate        39     0      0.00%      0.00%    0.78%    by the clock pin
u_energy.u_cic.u_count_gate         5      0      0.00%      0.00%    25.00%   with its flops
u_energy.u_cic.u_int1_i_gate        31     0      0.00%      0.00%    49.99%   with its flops
u_energy.u_cic.u_int1_q_gate        31     0      0.00%      0.00%    50.01%   with its flops
u_energy.u_cic.u_int2_i_gate        22     0      0.00%      0.00%    25.00%   with its flops
u_energy.u_cic.u_int2_q_gate        22     0      0.00%      0.00%    25.00%   with its flops
u_energy.u_decim.u_pair_gate        30     0      0.00%      0.00%    25.00%   with its flops
u_energy.u_decim.u_single_gate      28     0      0.00%      0.00%    50.00%   with its flops
u_energy.u_phase1_gate              56     0      0.00%      0.00%    25.00%   with its flops
u_energy.u_phasor.u_increment_gate  30     0      0.00%      0.00%    0.00%    by the clock pin
u_energy.u_phasor.u_phase_gate      30     0      0.00%      0.00%    25.00%   with its flops
u_energy.u_result_gate              33     0      0.00%      0.00%    0.00%    by the clock pin
u_energy.u_run_gate                 2      3      0.00%      0.00%    100.00%  with its flops
u_energy.u_sum_gate                 32     0      0.00%      0.00%    0.65%    by the clock pin
u_energy.u_window_gate              19     0      0.00%      0.00%    0.79%    by the clock pin
u_regs.u_capture_gate               13     7      0.00%      0.00%    1.25%    by the clock pin
u_regs.u_config_gate                224    1      0.00%      0.00%    0.00%    by the clock pin
u_regs.u_response_gate              33     0      0.00%      0.00%    1.25%    by the clock pin
u_sched.u_calc_gate                 81     0      0.00%      0.00%    0.00%    by the clock pin
u_sched.u_dwell_hi_gate             28     0      6.25%      6.24%    0.00%    with its flops
u_sched.u_dwell_lo_gate             4      0      100.00%    100.00%  0.00%    with its flops
u_sched.u_frame_gate                25     0      0.00%      0.00%    0.00%    by the clock pin
u_sched.u_hop.u_gate                384    0      0.00%      0.00%    0.00%    by the clock pin
u_sched.u_load_gate                 44     0      0.00%      0.00%    0.00%    by the clock pin
u_sched.u_pulse_gate                8      3      0.00%      0.00%    0.00%    by the clock pin
u_sched.u_stb_gate                  3      0      0.00%      0.00%    100.00%  with its flops
u_sched.u_timer_gate                12     0      0.00%      0.00%    0.00%    by the clock pin
u_sched.u_wake_gate                 6      0      0.00%      0.00%    0.00%    by the clock pin
==================================  =====  =====  =========  =======  =======  ================

In the windows the register file's response and capture gates opened in
1.25% of the LISTEN cycles, the scheduler's dwell counters in 6.25% and 100%
of the cycles at full load and CW and its strobe in every LISTEN cycle; the
configuration, hop and table-load gates stayed shut, as the bench writes
them before the windows. The detector's gates
run in LISTEN only, a quarter or half of the cycles for its filter and CIC
stages and under 1% for the channel filter's output, history and comb
stages. The ADC port's gate is open in every state.

The placed-set candidate placed the 20 gates that are open at most 1.25% of
the cycles in every state by the clock pin (``root_gate_names`` in that
candidate's settings, commit 448c918), and left the 16 others with their
flops. Release 2.1 has no region gate, and the table there would hold all 555
gates; it was not rerun on that layout.
