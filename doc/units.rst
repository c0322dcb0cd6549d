txdfe unit interfaces
=====================

This is the wiring inside ``txdfe``: the module of each unit, its file and its
ports. Every dsp unit takes the free-running ``clk`` (dsp_clk), the synchronous
reset ``srst`` (active high), ``scan_en`` for the test enable of its clock gate,
and ``run_en``, its gate enable from the scheduler, which it registers once
more locally before it drives its own ``clock_gate``. All widths are in bits and
all samples are two's complement.

Conventions
-----------

* One module per file, named as the module, in ``rtl/``.
* A table port works the same way in every unit. ``regs`` holds ``tbl_req``
  high for one cycle with ``tbl_we``, ``tbl_addr`` and ``tbl_wdata``. The unit
  loads them into its macro input registers on that edge, the macro performs
  the access on the next edge, and the read data is registered on the edge
  after that. ``tbl_rvalid`` is high for one cycle with ``tbl_rdata``, three
  cycles after ``tbl_req``, for reads and writes alike. ``regs`` only issues a
  table request while ``carrier_off`` is high, and the unit then has no access
  of its own in flight.
* Macro input registers, and every register in their fan-in, have no
  asynchronous clear (the whole dsp domain resets synchronously).
* The SRAM wrappers ``sram_256x32`` and ``sram_256x64`` have ports ``clk``,
  ``men``, ``wen``, ``ren``, ``addr[7:0]``, ``din``, ``dout``. They tie A_DLY to
  1, A_BM to all ones, the BIST inputs to 0, and expect the caller to hold
  ``men`` low whenever the macro is not accessed.
* ``clock_gate`` (``clk``, ``en``, ``scan_en``, ``gclk``) wraps
  sg13g2_slgcp_1. ``sync_2ff`` (``clk``, ``d``, ``q``) is a two-flop
  synchronizer with no reset. ``apb_reset`` (``clk``, ``rst_n_pin``,
  ``test_mode``, ``rst_n``) asserts asynchronously and releases through a
  synchronizer; it serves the APB domain only.
* A unit's first own macro access comes at least one edge after it sees
  ``carrier_off`` fall, so a table access issued in the last OFF cycle reaches
  the macro first.

Top-level instances
-------------------

======================  ===========  ====================================
Instance                Module       File
======================  ===========  ====================================
u_dsp_reset             dsp_reset    rtl/dsp_reset.sv
u_apb_bridge            apb_bridge   rtl/apb_bridge.sv
u_regs                  regs         rtl/regs.sv
u_sched                 sched        rtl/sched.sv
u_encoder               encoder      rtl/encoder.sv
u_mask_fir              mask_fir     rtl/mask_fir.sv
u_halfband              halfband     rtl/halfband.sv
u_cic                   cic          rtl/cic.sv
u_nco                   nco          rtl/nco.sv
u_mixer                 mixer        rtl/mixer.sv
u_predist               predist      rtl/predist.sv
u_adc_port              adc_port     rtl/adc_port.sv
u_capture               capture      rtl/capture.sv
u_energy                energy       rtl/energy.sv
======================  ===========  ====================================

Two run_en inputs are formed in ``txdfe`` from the predistorter's CW fold:
the mixer's is en_mixer & ~mix_stop and the capture unit's en_capture &
cap_run.

Macro instances, found by the floorplan by master name and this path:
``u_encoder/u_edge_ram/u_macro`` (edge table),
``u_predist/g_tap[K].u_lut/u_macro`` (LUT K) and
``u_capture/u_cap_ram/u_macro`` (capture buffer).

Ports
-----

``dsp_reset``::

  input  clk, rst_n_pin, test_mode
  output srst            // active high; asserts and releases on clk edges,
                         // 2 edges after the pin; in test_mode = ~rst_n_pin

``apb_bridge`` (apb_clk domain, with its own asynchronous reset synchronizer)::

  input  pclk, prst_n_pin, test_mode, scan_en, dsp_rst_n_pin
  input  psel, penable, pwrite, [13:0] paddr, [31:0] pwdata
  output [31:0] prdata, pready, pslverr
  output req                 // 4-phase request level, apb_clk register
  output we, [13:2] addr, [31:0] wdata   // held while req is high, no reset
  input  ack                 // 4-phase acknowledge level from regs
  input  [31:0] rdata, slverr            // stable while ack is high

``regs`` (parameter PD_TAPS; dsp_clk; owns the dsp half of the handshake)::

  input  clk, srst, scan_en
  input  req, we, [13:2] addr, [31:0] wdata    // from apb_bridge, raw
  output ack, [31:0] rdata, slverr   // rdata, slverr without reset
  input  carrier_off, [2:0] state, [5:0] channel, [31:0] fcw_now
  input  underrun, lbt_busy, lbt_clear, hop_done   // one-cycle events
  input  hop_pending, cap_busy, cap_done      // levels; regs detects cap_done rising
  input  [31:0] energy_value
  output cfg_pr_ask, cfg_lbt_en, cfg_hop_en
  output [7:0] cfg_tari, cfg_data1, cfg_pw, cfg_delim
  output [8:0] cfg_rtcal
  output [9:0] cfg_trcal
  output [6:0] cfg_edge_len
  output [7:0] cfg_edge_base
  output [31:0] cfg_ch_base, cfg_ch_step, cfg_dwell
  output [5:0] cfg_hop_last
  output [15:0] cfg_window
  output [31:0] cfg_threshold
  output [4:0] cfg_cap_delay
  output cap_arm                                // one-cycle pulse
  output coef_we, [4:0] coef_addr, [15:0] coef_wdata
  input  [15:0] coef_rdata
  output hop_we, [5:0] hop_addr, [5:0] hop_wdata
  input  [5:0] hop_rdata
  // table ports: edge (encoder), lut (predist), cap (capture)
  output edge_req, edge_we, [7:0] edge_addr, [31:0] edge_wdata
  input  [31:0] edge_rdata; edge_rvalid
  output lut_req, lut_we, [1:0] lut_sel, [7:0] lut_addr, [31:0] lut_wdata
  input  [31:0] lut_rdata; lut_rvalid
  output cap_req, [8:0] cap_addr
  input  [31:0] cap_rdata; cap_rvalid

``sched``::

  input  clk, srst, scan_en
  input  carrier_on_pin, cmd_valid_pin        // ctl_carrier_on, ctl_cmd_valid
  input  cfg_lbt_en, cfg_hop_en, [31:0] cfg_ch_base, cfg_ch_step, cfg_dwell
  input  [5:0] cfg_hop_last
  input  hop_we, [5:0] hop_addr, [5:0] hop_wdata
  output [5:0] hop_rdata
  input  [1:0] ramp_state        // encoder: 0 off, 1 up, 2 on, 3 down
  input  frame_busy, frame_last_edge
  input  energy_done, energy_busy
  output [2:0] state             // 0 OFF, 1 LISTEN, 2 RAMP_UP, 3 CW, 4 MOD, 5 RAMP_DOWN
  output carrier_off, [5:0] channel, [31:0] fcw_now
  output en_encoder, en_chain, en_nco, en_mixer, en_predist, en_adc,
         en_capture, en_energy
  output carrier_req, hold_frames            // to encoder
  output [31:0] nco_fcw; nco_fcw_load, nco_phase_clear   // nco_fcw also to energy
  output listen_stb                          // one cycle in four in LISTEN
  output energy_start
  output cw_hold, tx_on, lut_clear, retune   // to predist
  output hop_pending, frame_end              // ctl_hop_pending, ctl_frame_end
  output lbt_busy, lbt_clear, hop_done       // events to regs

``encoder``::

  input  clk, srst, scan_en, run_en
  input  carrier_req, hold_frames
  input  cfg_pr_ask, [7:0] cfg_tari, cfg_data1, cfg_pw, cfg_delim,
         [8:0] cfg_rtcal, [9:0] cfg_trcal, [6:0] cfg_edge_len, [7:0] cfg_edge_base
  input  cmd_valid, [31:0] cmd_data
  output cmd_ready
  output [15:0] env, env_valid     // one sample per 32 cycles
  output frame_busy, frame_last_edge, underrun
  output [1:0] ramp_state
  input  tbl_req, tbl_we, [7:0] tbl_addr, [31:0] tbl_wdata
  output [31:0] tbl_rdata; tbl_rvalid

``mask_fir``::

  input  clk, srst, scan_en, run_en
  input  [15:0] din, din_valid
  output [15:0] dout, dout_valid
  input  coef_we, [4:0] coef_addr, [15:0] coef_wdata
  output [15:0] coef_rdata

``halfband``::

  input  clk, srst, scan_en, run_en
  input  [15:0] din, din_valid
  output [15:0] dout, dout_valid   // two outputs per input, 16 cycles apart

``cic``::

  input  clk, srst, scan_en, run_en
  input  [15:0] din, din_valid
  output [15:0] dout               // one sample every cycle

``nco``::

  input  clk, srst, scan_en, run_en
  input  [31:0] fcw; fcw_load, phase_clear
  input  fold                      // from predist: rotate fold_vec, not the constant
  input  [39:0] fold_vec           // {x, y} of C, 20 bits each, held while fold is high
  output [15:0] cos_out, sin_out   // cos and sin, or a folded DAC sample (14 bits,
                                   // sign-extended) when fold_out is high
  output fold_out

``mixer``::

  input  clk, srst, scan_en, run_en
  input  [15:0] env, cos_in, sin_in
  output [15:0] env0               // cycle 0 envelope, for the LUT index
  output [15:0] xi, xq             // cycle 2

``predist`` (parameter PD_TAPS, 2 or 3)::

  input  clk, srst, scan_en, run_en
  input  tx_on, cw_hold, lut_clear, retune, [31:0] fcw
  input  cap_busy                  // capture: no fold while it is busy
  input  [15:0] env0, xi, xq
  input  [15:0] tone_i, tone_q     // nco cos_out, sin_out
  input  tone_fold                 // nco fold_out
  output nco_fold, [39:0] fold_vec // to nco
  output mix_stop                  // the mixer's run_en is en_mixer & ~mix_stop
  output cap_run                   // capture's run_en is en_capture & cap_run
  output [13:0] dac_i, dac_q       // the DAC port registers
  output [15:0] cap_i, cap_q       // x(n), to capture
  input  tbl_req, tbl_we, [1:0] tbl_sel, [7:0] tbl_addr, [31:0] tbl_wdata
  output [31:0] tbl_rdata; tbl_rvalid

``adc_port``::

  input  clk, srst, scan_en, run_en
  input  [13:0] adc_i_pin, adc_q_pin
  output [13:0] adc_i, adc_q       // the ADC port registers

``capture``::

  input  clk, srst, scan_en, run_en
  input  [15:0] tx_i, tx_q, [13:0] adc_i, adc_q
  input  [4:0] cfg_delay, arm, tx_on
  output done, busy
  input  tbl_req, [8:0] tbl_addr
  output [31:0] tbl_rdata; tbl_rvalid

``energy``::

  input  clk, srst, scan_en, run_en
  input  [13:0] adc_i, adc_q, listen_stb
  input  [31:0] fcw                // channel increment, taken on start
  input  start, [15:0] cfg_window, [31:0] cfg_threshold
  output done, busy, [31:0] energy_value
