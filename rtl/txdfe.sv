// Transmit digital front end: APB host port, register file, scheduler and the
// transmit and listen units, wired flat. Scan chains are stitched after
// placement, so scan_out is tied off and scan_in is left open here.
module txdfe #(
  parameter int PD_TAPS = 2
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        ctl_cmd_valid,
  output logic        ctl_cmd_ready,
  input  logic [31:0] ctl_cmd_data,
  input  logic        ctl_carrier_on,
  output logic        ctl_frame_end,
  output logic        ctl_hop_pending,
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,
  input  logic [13:0] adc_i,
  input  logic [13:0] adc_q,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic srst;

  dsp_reset u_dsp_reset (
    .clk       (dsp_clk),
    .rst_n_pin (dsp_rst_n),
    .test_mode (test_mode),
    .srst      (srst)
  );

  // host handshake
  logic        host_req;
  logic        host_we;
  logic [13:2] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_slverr;

  apb_bridge u_apb_bridge (
    .pclk          (apb_clk),
    .prst_n_pin    (apb_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .dsp_rst_n_pin (dsp_rst_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .req           (host_req),
    .we            (host_we),
    .addr          (host_addr),
    .wdata         (host_wdata),
    .ack           (host_ack),
    .rdata         (host_rdata),
    .slverr        (host_slverr)
  );

  // configuration
  logic        cfg_pr_ask;
  logic        cfg_lbt_en;
  logic        cfg_hop_en;
  logic [7:0]  cfg_tari;
  logic [7:0]  cfg_data1;
  logic [7:0]  cfg_pw;
  logic [7:0]  cfg_delim;
  logic [8:0]  cfg_rtcal;
  logic [9:0]  cfg_trcal;
  logic [6:0]  cfg_edge_len;
  logic [7:0]  cfg_edge_base;
  logic [31:0] cfg_ch_base;
  logic [31:0] cfg_ch_step;
  logic [31:0] cfg_dwell;
  logic [5:0]  cfg_hop_last;
  logic [15:0] cfg_window;
  logic [31:0] cfg_threshold;
  logic [4:0]  cfg_cap_delay;
  logic        cap_arm;

  // coefficient and hop list ports
  logic        coef_we;
  logic [4:0]  coef_addr;
  logic [15:0] coef_wdata;
  logic [15:0] coef_rdata;
  logic        hop_we;
  logic [5:0]  hop_addr;
  logic [5:0]  hop_wdata;
  logic [5:0]  hop_rdata;

  // table ports
  logic        edge_req;
  logic        edge_we;
  logic [7:0]  edge_addr;
  logic [31:0] edge_wdata;
  logic [31:0] edge_rdata;
  logic        edge_rvalid;
  logic        lut_req;
  logic        lut_we;
  logic [1:0]  lut_sel;
  logic [7:0]  lut_addr;
  logic [31:0] lut_wdata;
  logic [31:0] lut_rdata;
  logic        lut_rvalid;
  logic        cap_req;
  logic [8:0]  cap_addr;
  logic [31:0] cap_rdata;
  logic        cap_rvalid;

  // scheduler
  logic [2:0]  carrier_state;
  logic        carrier_off;
  logic [5:0]  channel;
  logic [31:0] fcw_now;
  logic        en_encoder;
  logic        en_chain;
  logic        en_nco;
  logic        en_mixer;
  logic        en_predist;
  logic        en_adc;
  logic        en_capture;
  logic        en_energy;
  logic        carrier_req;
  logic        hold_frames;
  logic [31:0] nco_fcw;
  logic        nco_fcw_load;
  logic        nco_phase_clear;
  logic        listen_stb;
  logic        energy_start;
  logic        cw_hold;
  logic        tx_on;
  logic        lut_clear;
  logic        retune;
  logic        lbt_busy;
  logic        lbt_clear;
  logic        hop_done;

  // unit status
  logic        underrun;
  logic        frame_busy;
  logic        frame_last_edge;
  logic [1:0]  ramp_state;
  logic        energy_done;
  logic        energy_busy;
  logic [31:0] energy_value;
  logic        cap_done;
  logic        cap_busy;

  // samples
  logic [15:0] env;
  logic        env_valid;
  logic [15:0] fir_out;
  logic        fir_out_valid;
  logic [15:0] hb_out;
  logic        hb_out_valid;
  logic [15:0] cic_out;
  logic [15:0] nco_cos;
  logic [15:0] nco_sin;
  logic        nco_fold_out;
  logic        pd_nco_fold;
  logic [39:0] pd_fold_vec;
  logic        pd_mix_stop;
  logic        pd_cap_run;
  logic [15:0] mix_env0;
  logic [15:0] mix_xi;
  logic [15:0] mix_xq;
  logic [15:0] pd_cap_i;
  logic [15:0] pd_cap_q;
  logic [13:0] adc_i_reg;
  logic [13:0] adc_q_reg;

  regs #(
    .PD_TAPS (PD_TAPS)
  ) u_regs (
    .clk           (dsp_clk),
    .srst          (srst),
    .scan_en       (scan_en),
    .req           (host_req),
    .we            (host_we),
    .addr          (host_addr),
    .wdata         (host_wdata),
    .ack           (host_ack),
    .rdata         (host_rdata),
    .slverr        (host_slverr),
    .carrier_off   (carrier_off),
    .state         (carrier_state),
    .channel       (channel),
    .fcw_now       (fcw_now),
    .hop_pending   (ctl_hop_pending),
    .cap_busy      (cap_busy),
    .underrun      (underrun),
    .lbt_busy      (lbt_busy),
    .lbt_clear     (lbt_clear),
    .cap_done      (cap_done),
    .hop_done      (hop_done),
    .energy_value  (energy_value),
    .cfg_pr_ask    (cfg_pr_ask),
    .cfg_lbt_en    (cfg_lbt_en),
    .cfg_hop_en    (cfg_hop_en),
    .cfg_tari      (cfg_tari),
    .cfg_data1     (cfg_data1),
    .cfg_pw        (cfg_pw),
    .cfg_delim     (cfg_delim),
    .cfg_rtcal     (cfg_rtcal),
    .cfg_trcal     (cfg_trcal),
    .cfg_edge_len  (cfg_edge_len),
    .cfg_edge_base (cfg_edge_base),
    .cfg_ch_base   (cfg_ch_base),
    .cfg_ch_step   (cfg_ch_step),
    .cfg_dwell     (cfg_dwell),
    .cfg_hop_last  (cfg_hop_last),
    .cfg_window    (cfg_window),
    .cfg_threshold (cfg_threshold),
    .cfg_cap_delay (cfg_cap_delay),
    .cap_arm       (cap_arm),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata),
    .hop_we        (hop_we),
    .hop_addr      (hop_addr),
    .hop_wdata     (hop_wdata),
    .hop_rdata     (hop_rdata),
    .edge_req      (edge_req),
    .edge_we       (edge_we),
    .edge_addr     (edge_addr),
    .edge_wdata    (edge_wdata),
    .edge_rdata    (edge_rdata),
    .edge_rvalid   (edge_rvalid),
    .lut_req       (lut_req),
    .lut_we        (lut_we),
    .lut_sel       (lut_sel),
    .lut_addr      (lut_addr),
    .lut_wdata     (lut_wdata),
    .lut_rdata     (lut_rdata),
    .lut_rvalid    (lut_rvalid),
    .cap_req       (cap_req),
    .cap_addr      (cap_addr),
    .cap_rdata     (cap_rdata),
    .cap_rvalid    (cap_rvalid)
  );

  sched u_sched (
    .clk             (dsp_clk),
    .srst            (srst),
    .scan_en         (scan_en),
    .carrier_on_pin  (ctl_carrier_on),
    .cmd_valid_pin   (ctl_cmd_valid),
    .cfg_lbt_en      (cfg_lbt_en),
    .cfg_hop_en      (cfg_hop_en),
    .cfg_ch_base     (cfg_ch_base),
    .cfg_ch_step     (cfg_ch_step),
    .cfg_dwell       (cfg_dwell),
    .cfg_hop_last    (cfg_hop_last),
    .hop_we          (hop_we),
    .hop_addr        (hop_addr),
    .hop_wdata       (hop_wdata),
    .hop_rdata       (hop_rdata),
    .ramp_state      (ramp_state),
    .frame_busy      (frame_busy),
    .frame_last_edge (frame_last_edge),
    .energy_done     (energy_done),
    .energy_busy     (energy_busy),
    .state           (carrier_state),
    .carrier_off     (carrier_off),
    .channel         (channel),
    .fcw_now         (fcw_now),
    .en_encoder      (en_encoder),
    .en_chain        (en_chain),
    .en_nco          (en_nco),
    .en_mixer        (en_mixer),
    .en_predist      (en_predist),
    .en_adc          (en_adc),
    .en_capture      (en_capture),
    .en_energy       (en_energy),
    .carrier_req     (carrier_req),
    .hold_frames     (hold_frames),
    .nco_fcw         (nco_fcw),
    .nco_fcw_load    (nco_fcw_load),
    .nco_phase_clear (nco_phase_clear),
    .listen_stb      (listen_stb),
    .energy_start    (energy_start),
    .cw_hold         (cw_hold),
    .tx_on           (tx_on),
    .lut_clear       (lut_clear),
    .retune          (retune),
    .hop_pending     (ctl_hop_pending),
    .frame_end       (ctl_frame_end),
    .lbt_busy        (lbt_busy),
    .lbt_clear       (lbt_clear),
    .hop_done        (hop_done)
  );

  // transmit chain
  encoder u_encoder (
    .clk             (dsp_clk),
    .srst            (srst),
    .scan_en         (scan_en),
    .run_en          (en_encoder),
    .carrier_req     (carrier_req),
    .hold_frames     (hold_frames),
    .cfg_pr_ask      (cfg_pr_ask),
    .cfg_tari        (cfg_tari),
    .cfg_data1       (cfg_data1),
    .cfg_pw          (cfg_pw),
    .cfg_delim       (cfg_delim),
    .cfg_rtcal       (cfg_rtcal),
    .cfg_trcal       (cfg_trcal),
    .cfg_edge_len    (cfg_edge_len),
    .cfg_edge_base   (cfg_edge_base),
    .cmd_valid       (ctl_cmd_valid),
    .cmd_data        (ctl_cmd_data),
    .cmd_ready       (ctl_cmd_ready),
    .env             (env),
    .env_valid       (env_valid),
    .frame_busy      (frame_busy),
    .frame_last_edge (frame_last_edge),
    .underrun        (underrun),
    .ramp_state      (ramp_state),
    .tbl_req         (edge_req),
    .tbl_we          (edge_we),
    .tbl_addr        (edge_addr),
    .tbl_wdata       (edge_wdata),
    .tbl_rdata       (edge_rdata),
    .tbl_rvalid      (edge_rvalid)
  );

  mask_fir u_mask_fir (
    .clk        (dsp_clk),
    .srst       (srst),
    .scan_en    (scan_en),
    .run_en     (en_chain),
    .din        (env),
    .din_valid  (env_valid),
    .dout       (fir_out),
    .dout_valid (fir_out_valid),
    .coef_we    (coef_we),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_rdata (coef_rdata)
  );

  halfband u_halfband (
    .clk        (dsp_clk),
    .srst       (srst),
    .scan_en    (scan_en),
    .run_en     (en_chain),
    .din        (fir_out),
    .din_valid  (fir_out_valid),
    .dout       (hb_out),
    .dout_valid (hb_out_valid)
  );

  cic u_cic (
    .clk       (dsp_clk),
    .srst      (srst),
    .scan_en   (scan_en),
    .run_en    (en_chain),
    .din       (hb_out),
    .din_valid (hb_out_valid),
    .dout      (cic_out)
  );

  nco u_nco (
    .clk         (dsp_clk),
    .srst        (srst),
    .scan_en     (scan_en),
    .run_en      (en_nco),
    .fcw         (nco_fcw),
    .fcw_load    (nco_fcw_load),
    .phase_clear (nco_phase_clear),
    .fold        (pd_nco_fold),
    .fold_vec    (pd_fold_vec),
    .cos_out     (nco_cos),
    .sin_out     (nco_sin),
    .fold_out    (nco_fold_out)
  );

  mixer u_mixer (
    .clk     (dsp_clk),
    .srst    (srst),
    .scan_en (scan_en),
    // stopped while the NCO's folded samples reach the DAC port
    .run_en  (en_mixer & ~pd_mix_stop),
    .env     (cic_out),
    .cos_in  (nco_cos),
    .sin_in  (nco_sin),
    .env0    (mix_env0),
    .xi      (mix_xi),
    .xq      (mix_xq)
  );

  predist #(
    .PD_TAPS (PD_TAPS)
  ) u_predist (
    .clk        (dsp_clk),
    .srst       (srst),
    .scan_en    (scan_en),
    .run_en     (en_predist),
    .tx_on      (tx_on),
    .cw_hold    (cw_hold),
    .lut_clear  (lut_clear),
    .retune     (retune),
    .fcw        (fcw_now),
    .cap_busy   (cap_busy),
    .env0       (mix_env0),
    .xi         (mix_xi),
    .xq         (mix_xq),
    .tone_i     (nco_cos),
    .tone_q     (nco_sin),
    .tone_fold  (nco_fold_out),
    .nco_fold   (pd_nco_fold),
    .fold_vec   (pd_fold_vec),
    .mix_stop   (pd_mix_stop),
    .cap_run    (pd_cap_run),
    .dac_i      (dac_i),
    .dac_q      (dac_q),
    .cap_i      (pd_cap_i),
    .cap_q      (pd_cap_q),
    .tbl_req    (lut_req),
    .tbl_we     (lut_we),
    .tbl_sel    (lut_sel),
    .tbl_addr   (lut_addr),
    .tbl_wdata  (lut_wdata),
    .tbl_rdata  (lut_rdata),
    .tbl_rvalid (lut_rvalid)
  );

  // feedback path
  adc_port u_adc_port (
    .clk       (dsp_clk),
    .srst      (srst),
    .scan_en   (scan_en),
    .run_en    (en_adc),
    .adc_i_pin (adc_i),
    .adc_q_pin (adc_q),
    .adc_i     (adc_i_reg),
    .adc_q     (adc_q_reg)
  );

  capture u_capture (
    .clk        (dsp_clk),
    .srst       (srst),
    .scan_en    (scan_en),
    // paused while x(n) is not formed (folded samples)
    .run_en     (en_capture & pd_cap_run),
    .tx_i       (pd_cap_i),
    .tx_q       (pd_cap_q),
    .adc_i      (adc_i_reg),
    .adc_q      (adc_q_reg),
    .cfg_delay  (cfg_cap_delay),
    .arm        (cap_arm),
    .tx_on      (tx_on),
    .done       (cap_done),
    .busy       (cap_busy),
    .tbl_req    (cap_req),
    .tbl_addr   (cap_addr),
    .tbl_rdata  (cap_rdata),
    .tbl_rvalid (cap_rvalid)
  );

  energy u_energy (
    .clk           (dsp_clk),
    .srst          (srst),
    .scan_en       (scan_en),
    .run_en        (en_energy),
    .adc_i         (adc_i_reg),
    .adc_q         (adc_q_reg),
    .fcw           (nco_fcw),
    .listen_stb    (listen_stb),
    .start         (energy_start),
    .cfg_window    (cfg_window),
    .cfg_threshold (cfg_threshold),
    .done          (energy_done),
    .busy          (energy_busy),
    .energy_value  (energy_value)
  );

  // scan chains are added after placement
  assign scan_out = 8'd0;

endmodule
