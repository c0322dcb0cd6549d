// Carrier scheduler. A state machine takes the carrier through LISTEN (when
// listen-before-talk is on), RAMP_UP, CW and MOD to RAMP_DOWN, runs the dwell
// timer and the hop list, computes each channel's phase increment with a
// shift-and-add over the six channel bits, and drives every unit's gate
// enable. The visible STATE is a decode of the internal state, which splits
// LISTEN, RAMP_UP and RAMP_DOWN into a tuning or waiting part and a running part.
// Only the state machine, the input samplers and the output levels see every
// clock; each timer, counter and loaded register sits behind a gate that opens
// only while it counts or loads, and the dwell timer's upper 28 bits are
// clocked once in 16 cycles, when its lower four bits carry.
module sched (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        carrier_on_pin,
  input  logic        cmd_valid_pin,
  input  logic        cfg_lbt_en,
  input  logic        cfg_hop_en,
  input  logic [31:0] cfg_ch_base,
  input  logic [31:0] cfg_ch_step,
  input  logic [31:0] cfg_dwell,
  input  logic [5:0]  cfg_hop_last,
  input  logic        hop_we,
  input  logic [5:0]  hop_addr,
  input  logic [5:0]  hop_wdata,
  output logic [5:0]  hop_rdata,
  input  logic [1:0]  ramp_state,
  input  logic        frame_busy,
  input  logic        frame_last_edge,
  input  logic        energy_done,
  input  logic        energy_busy,
  output logic [2:0]  state,
  output logic        carrier_off,
  output logic [5:0]  channel,
  output logic [31:0] fcw_now,
  output logic        en_encoder,
  output logic        en_chain,
  output logic        en_nco,
  output logic        en_mixer,
  output logic        en_predist,
  output logic        en_adc,
  output logic        en_capture,
  output logic        en_energy,
  output logic        carrier_req,
  output logic        hold_frames,
  output logic [31:0] nco_fcw,
  output logic        nco_fcw_load,
  output logic        nco_phase_clear,
  output logic        listen_stb,
  output logic        energy_start,
  output logic        cw_hold,
  output logic        tx_on,
  output logic        lut_clear,
  output logic        retune,
  output logic        hop_pending,
  output logic        frame_end,
  output logic        lbt_busy,
  output logic        lbt_clear,
  output logic        hop_done
);

  // Chain timing in dsp_clk cycles. An envelope sample's response at the cic
  // output spans cycles 78 to 2352 after its env_valid, centred at 1215.
  // FRAME_END_DELAY: env_valid of the final rising edge's first sample to the
  // centre of that sample at the DAC port, 1215 + 1 (mixer input) + 7.
  // CHAIN_SETTLE: the chain runs at least 2400 cycles after the later of
  // ramp_state turning to 2 and frame_busy falling (it runs 2561).
  // FLUSH_CYCLES: ramp_state 0 to tx_on low; the last ramp sample (env_valid
  // 27 cycles before ramp_state turns) has left the cic output about 250
  // cycles before the first sample sent with tx_on low.
  localparam logic [11:0] CHAIN_SETTLE    = 12'd2560;
  localparam logic [11:0] FLUSH_CYCLES    = 12'd2576;
  localparam logic [11:0] FRAME_END_DELAY = 12'd1223;
  // A hold is released this long before a ramp-down or a retune, so that the
  // encoder has run a whole sample and cw_hold is low well ahead of the mixer.
  localparam logic [5:0]  WAKE_CYCLES     = 6'd40;
  // Transmit enables stay up after tx_on falls while the DAC port clears.
  localparam logic [2:0]  TX_LAG          = 3'd4;

  localparam logic [3:0] S_OFF   = 4'd0;
  localparam logic [3:0] S_LTUNE = 4'd1;
  localparam logic [3:0] S_LRUN  = 4'd2;
  localparam logic [3:0] S_UTUNE = 4'd3;
  localparam logic [3:0] S_RAMP  = 4'd4;
  localparam logic [3:0] S_CW    = 4'd5;
  localparam logic [3:0] S_MOD   = 4'd6;
  localparam logic [3:0] S_DOWN  = 4'd7;
  localparam logic [3:0] S_FLUSH = 4'd8;

  localparam logic [1:0] CW_RUN  = 2'd0;
  localparam logic [1:0] CW_WAKE = 2'd1;
  localparam logic [1:0] CW_TUNE = 2'd2;

  logic        carrier_on_q;
  logic        cmd_valid_q;
  logic [3:0]  st;
  logic [3:0]  st_next;
  logic [11:0] timer;
  logic        held;
  logic        held_next;
  logic [1:0]  cw_step;
  logic [1:0]  cw_step_next;
  logic [5:0]  wake_count;
  logic [31:0] dwell;
  logic [3:0]  dwell_lo;
  logic [27:0] dwell_hi;
  logic [5:0]  hop_index;
  logic [5:0]  next_index;
  logic [5:0]  lookup_channel;
  logic [1:0]  stb_count;
  logic [2:0]  tx_lag;
  logic [2:0]  tx_lag_next;
  logic [11:0] frame_count_a;
  logic [11:0] frame_count_b;
  logic        frame_at_dac;
  logic        hop_go;
  logic        tx_next;
  logic        listen_next;
  logic        run_tx_next;

  logic        calc_start;
  logic        calc_busy;
  logic        calc_done;
  logic [2:0]  calc_count;
  logic [5:0]  calc_bits;
  logic [5:0]  calc_channel;
  logic [31:0] calc_acc;
  logic [31:0] calc_addend;
  logic        calc_gclk;

  logic        want_calc;
  logic        want_advance;
  logic        want_load;
  logic        want_clear;
  logic        want_start;
  logic        want_retune;
  logic        want_hop_done;
  logic        want_dwell_restart;
  logic        want_busy_event;
  logic        want_clear_event;
  logic        want_quiet;
  logic        wake_end;
  logic        hop_action;

  logic        dwell_count;
  logic        timer_count;
  logic        timer_restart;
  logic        want_any;
  logic        pulse_any;
  logic        dwell_lo_gclk;
  logic        dwell_hi_gclk;
  logic        timer_gclk;
  logic        wake_gclk;
  logic        load_gclk;
  logic        pulse_gclk;
  logic        frame_gclk;
  logic        stb_gclk;

  // controller inputs
  always_ff @(posedge clk) begin
    if (srst) begin
      carrier_on_q <= 1'b0;
      cmd_valid_q  <= 1'b0;
    end else begin
      carrier_on_q <= carrier_on_pin;
      cmd_valid_q  <= cmd_valid_pin;
    end
  end

  // hop list
  sched_hop u_hop (
    .clk            (clk),
    .srst           (srst),
    .scan_en        (scan_en),
    .hop_we         (hop_we),
    .hop_addr       (hop_addr),
    .hop_wdata      (hop_wdata),
    .hop_rdata      (hop_rdata),
    .lookup_index   (hop_index),
    .lookup_channel (lookup_channel)
  );

  assign next_index = (hop_index >= cfg_hop_last) ? 6'd0 : hop_index + 6'd1;

  // phase increment CH_BASE + c * CH_STEP, one channel bit per cycle
  clock_gate u_calc_gate (
    .clk     (clk),
    .en      (srst | calc_start | calc_busy | calc_done),
    .scan_en (scan_en),
    .gclk    (calc_gclk)
  );

  always_ff @(posedge calc_gclk) begin
    if (srst) begin
      calc_busy  <= 1'b0;
      calc_done  <= 1'b0;
      calc_count <= '0;
    end else if (calc_start) begin
      calc_busy    <= 1'b1;
      calc_done    <= 1'b0;
      calc_count   <= 3'd6;
      calc_bits    <= lookup_channel;
      calc_channel <= lookup_channel;
      calc_acc     <= cfg_ch_base;
      calc_addend  <= cfg_ch_step;
    end else if (calc_busy) begin
      if (calc_bits[0]) begin
        calc_acc <= calc_acc + calc_addend;
      end
      calc_addend <= {calc_addend[30:0], 1'b0};
      calc_bits   <= {1'b0, calc_bits[5:1]};
      calc_count  <= calc_count - 3'd1;
      if (calc_count == 3'd1) begin
        calc_busy <= 1'b0;
        calc_done <= 1'b1;
      end
    end else begin
      calc_done <= 1'b0;
    end
  end

  // state machine
  // A pending hop starts only once the frame has ended at the DAC port.
  assign frame_at_dac = frame_busy | (frame_count_a != 12'd0) | (frame_count_b != 12'd0);
  assign hop_go       = hop_pending & ~frame_at_dac;
  assign hop_action   = ~carrier_on_q | hop_go;

  always_comb begin
    st_next            = st;
    held_next          = held;
    cw_step_next       = cw_step;
    want_calc          = 1'b0;
    want_advance       = 1'b0;
    want_load          = 1'b0;
    want_clear         = 1'b0;
    want_start         = 1'b0;
    want_retune        = 1'b0;
    want_hop_done      = 1'b0;
    want_dwell_restart = 1'b0;
    want_busy_event    = 1'b0;
    want_clear_event   = 1'b0;
    want_quiet         = 1'b0;
    wake_end           = 1'b0;
    case (st)
      S_OFF: begin
        if (carrier_on_q) begin
          st_next   = cfg_lbt_en ? S_LTUNE : S_UTUNE;
          want_calc = 1'b1;
        end
      end
      S_LTUNE: begin
        if (~carrier_on_q) begin
          st_next = S_OFF;
        end else if (calc_done) begin
          st_next    = S_LRUN;
          want_load  = 1'b1;
          want_clear = 1'b1;
          want_start = 1'b1;
        end
      end
      S_LRUN: begin
        if (~carrier_on_q) begin
          st_next = S_OFF;
        end else if (energy_done) begin
          want_calc = 1'b1;
          if (energy_busy) begin
            st_next         = S_LTUNE;
            want_busy_event = 1'b1;
            want_advance    = cfg_hop_en;
          end else begin
            st_next          = S_UTUNE;
            want_clear_event = 1'b1;
          end
        end
      end
      S_UTUNE: begin
        if (calc_done) begin
          st_next    = S_RAMP;
          want_load  = 1'b1;
          want_clear = 1'b1;
        end
      end
      S_RAMP: begin
        if (ramp_state == 2'd2) begin
          st_next            = S_CW;
          want_dwell_restart = 1'b1;
          want_hop_done      = hop_pending;
        end
      end
      S_CW: begin
        if (frame_busy) begin
          st_next      = S_MOD;
          held_next    = 1'b0;
          cw_step_next = CW_RUN;
        end else begin
          case (cw_step)
            CW_RUN: begin
              if (hop_action) begin
                held_next    = 1'b0;
                cw_step_next = CW_WAKE;
              end else if (cmd_valid_q) begin
                held_next  = 1'b0;
                want_quiet = 1'b1;
              end else if (timer >= CHAIN_SETTLE) begin
                held_next = 1'b1;
              end
            end
            CW_WAKE: begin
              if (~hop_action) begin
                cw_step_next = CW_RUN;
              end else if (wake_count == WAKE_CYCLES) begin
                wake_end = 1'b1;
                if (~carrier_on_q | cfg_lbt_en) begin
                  st_next      = S_DOWN;
                  cw_step_next = CW_RUN;
                end else begin
                  cw_step_next = CW_TUNE;
                  want_calc    = 1'b1;
                  want_advance = 1'b1;
                end
              end
            end
            default: begin
              if (calc_done) begin
                cw_step_next       = CW_RUN;
                want_load          = 1'b1;
                want_retune        = 1'b1;
                want_hop_done      = 1'b1;
                want_dwell_restart = 1'b1;
                want_quiet         = 1'b1;
              end
            end
          endcase
        end
      end
      S_MOD: begin
        if (~frame_busy) begin
          st_next = S_CW;
        end
      end
      S_DOWN: begin
        if (ramp_state == 2'd0) begin
          st_next = S_FLUSH;
        end
      end
      S_FLUSH: begin
        if (timer >= FLUSH_CYCLES) begin
          if (carrier_on_q & hop_pending & cfg_lbt_en) begin
            st_next      = S_LTUNE;
            want_calc    = 1'b1;
            want_advance = 1'b1;
          end else begin
            st_next = S_OFF;
          end
        end
      end
      default: begin
        st_next = S_OFF;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      st          <= S_OFF;
      held        <= 1'b0;
      cw_step     <= CW_RUN;
      hop_pending <= 1'b0;
    end else begin
      st      <= st_next;
      held    <= held_next;
      cw_step <= cw_step_next;

      // The dwell's end counts in the wake time too, so that no ready slot
      // follows it while a carrier-off waits. In the wake time's last cycle
      // the hop or the carrier-off goes ahead, so HOP_EN no longer withdraws
      // a pending hop there; from then on hop_pending holds until hop_done or
      // OFF, through the tuning cycles, the ramp down and the flush.
      if ((st == S_OFF) || want_hop_done) begin
        hop_pending <= 1'b0;
      end else if (wake_end) begin
        hop_pending <= hop_pending | (cfg_hop_en & (dwell >= cfg_dwell));
      end else if (((st == S_CW) || (st == S_MOD)) && ((cw_step == CW_RUN) || (cw_step == CW_WAKE))) begin
        hop_pending <= cfg_hop_en & (hop_pending | (dwell >= cfg_dwell));
      end
    end
  end

  // state timer: counts only in CW up to CHAIN_SETTLE and in FLUSH up to
  // FLUSH_CYCLES, where it is compared
  assign timer_restart = (st_next != st) | want_quiet;
  assign timer_count   = ((st == S_CW) & (timer < CHAIN_SETTLE))
                       | ((st == S_FLUSH) & (timer < FLUSH_CYCLES));

  clock_gate u_timer_gate (
    .clk     (clk),
    .en      (srst | timer_restart | timer_count),
    .scan_en (scan_en),
    .gclk    (timer_gclk)
  );

  always_ff @(posedge timer_gclk) begin
    if (srst | timer_restart) begin
      timer <= '0;
    end else begin
      timer <= timer + 12'd1;
    end
  end

  // wake time
  clock_gate u_wake_gate (
    .clk     (clk),
    .en      (srst | (cw_step == CW_WAKE) | (wake_count != 6'd0)),
    .scan_en (scan_en),
    .gclk    (wake_gclk)
  );

  always_ff @(posedge wake_gclk) begin
    if (srst | (cw_step != CW_WAKE)) begin
      wake_count <= '0;
    end else begin
      wake_count <= wake_count + 6'd1;
    end
  end

  // dwell timer, in dsp_clk cycles; the upper part steps on the carry of
  // the lower four bits
  assign dwell_count = ((st == S_CW) || (st == S_MOD)) && ~hop_pending && (dwell != 32'hFFFF_FFFF);

  clock_gate u_dwell_lo_gate (
    .clk     (clk),
    .en      (srst | want_dwell_restart | dwell_count),
    .scan_en (scan_en),
    .gclk    (dwell_lo_gclk)
  );

  clock_gate u_dwell_hi_gate (
    .clk     (clk),
    .en      (srst | want_dwell_restart | (dwell_count & (dwell[3:0] == 4'hF))),
    .scan_en (scan_en),
    .gclk    (dwell_hi_gclk)
  );

  always_ff @(posedge dwell_lo_gclk) begin
    if (srst | want_dwell_restart) begin
      dwell_lo <= '0;
    end else begin
      dwell_lo <= dwell_lo + 4'd1;
    end
  end

  always_ff @(posedge dwell_hi_gclk) begin
    if (srst | want_dwell_restart) begin
      dwell_hi <= '0;
    end else begin
      dwell_hi <= dwell_hi + 28'd1;
    end
  end

  assign dwell = {dwell_hi, dwell_lo};

  // channel, increment and hop list index, loaded at the end of a tuning
  clock_gate u_load_gate (
    .clk     (clk),
    .en      (srst | want_load | want_advance),
    .scan_en (scan_en),
    .gclk    (load_gclk)
  );

  always_ff @(posedge load_gclk) begin
    if (srst) begin
      hop_index <= '0;
      channel   <= '0;
      nco_fcw   <= '0;
    end else begin
      if (want_advance) begin
        hop_index <= next_index;
      end
      if (want_load) begin
        nco_fcw <= calc_acc;
        channel <= calc_channel;
      end
    end
  end

  // one-cycle pulses
  assign want_any  = want_calc | want_load | want_clear | want_start | want_retune
                   | want_hop_done | want_busy_event | want_clear_event;
  assign pulse_any = calc_start | nco_fcw_load | nco_phase_clear | energy_start | retune
                   | hop_done | lbt_busy | lbt_clear;

  clock_gate u_pulse_gate (
    .clk     (clk),
    .en      (srst | want_any | pulse_any),
    .scan_en (scan_en),
    .gclk    (pulse_gclk)
  );

  always_ff @(posedge pulse_gclk) begin
    if (srst) begin
      calc_start      <= 1'b0;
      nco_fcw_load    <= 1'b0;
      nco_phase_clear <= 1'b0;
      energy_start    <= 1'b0;
      retune          <= 1'b0;
      hop_done        <= 1'b0;
      lbt_busy        <= 1'b0;
      lbt_clear       <= 1'b0;
    end else begin
      calc_start      <= want_calc;
      nco_fcw_load    <= want_load;
      nco_phase_clear <= want_clear;
      energy_start    <= want_start;
      retune          <= want_retune;
      hop_done        <= want_hop_done;
      lbt_busy        <= want_busy_event;
      lbt_clear       <= want_clear_event;
    end
  end

  // gate enables and levels, registered from the next state
  assign tx_next     = (st_next == S_UTUNE) || (st_next == S_RAMP) || (st_next == S_CW) ||
                       (st_next == S_MOD) || (st_next == S_DOWN) || (st_next == S_FLUSH);
  assign listen_next = (st_next == S_LTUNE) || (st_next == S_LRUN);
  assign tx_lag_next = (tx_on & ~tx_next) ? TX_LAG : ((tx_lag != 3'd0) ? tx_lag - 3'd1 : 3'd0);
  assign run_tx_next = tx_next | (tx_lag_next != 3'd0);

  always_ff @(posedge clk) begin
    if (srst) begin
      tx_on       <= 1'b0;
      tx_lag      <= '0;
      lut_clear   <= 1'b0;
      en_encoder  <= 1'b0;
      en_chain    <= 1'b0;
      en_nco      <= 1'b0;
      en_mixer    <= 1'b0;
      en_predist  <= 1'b0;
      en_adc      <= 1'b0;
      en_capture  <= 1'b0;
      en_energy   <= 1'b0;
      carrier_req <= 1'b0;
      cw_hold     <= 1'b0;
    end else begin
      tx_on       <= tx_next;
      tx_lag      <= tx_lag_next;
      lut_clear   <= tx_on & ~tx_next;
      en_encoder  <= run_tx_next & ~held_next;
      en_chain    <= run_tx_next & ~held_next;
      en_nco      <= run_tx_next;
      en_mixer    <= run_tx_next;
      en_predist  <= run_tx_next;
      en_adc      <= run_tx_next | listen_next;
      // one cycle behind the ADC port's gate, so the first word captured
      // after a start from OFF pairs a fresh ADC sample
      en_capture  <= tx_on;
      en_energy   <= listen_next;
      carrier_req <= (st_next == S_RAMP) || (st_next == S_CW) || (st_next == S_MOD);
      cw_hold     <= held_next;
    end
  end

  // listen strobe, one cycle in four
  clock_gate u_stb_gate (
    .clk     (clk),
    .en      (srst | listen_next | (stb_count != 2'd0) | listen_stb),
    .scan_en (scan_en),
    .gclk    (stb_gclk)
  );

  always_ff @(posedge stb_gclk) begin
    if (srst | ~listen_next) begin
      stb_count  <= '0;
      listen_stb <= 1'b0;
    end else begin
      stb_count  <= stb_count + 2'd1;
      listen_stb <= (stb_count == 2'd3);
    end
  end

  // frame end at the DAC port, FRAME_END_DELAY cycles after frame_last_edge.
  // Two down-counters hold two frame ends in flight. Consecutive final edges
  // are at least TARI + EDGE_LEN + 2 samples apart, so a third could only
  // arrive within 1223 cycles with TARI + EDGE_LEN <= 17 samples (Gen2's
  // least Tari is 26); it would take counter b over, losing that pulse.
  clock_gate u_frame_gate (
    .clk     (clk),
    .en      (srst | frame_last_edge | (frame_count_a != 12'd0) | (frame_count_b != 12'd0) | frame_end),
    .scan_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_ff @(posedge frame_gclk) begin
    if (srst) begin
      frame_count_a <= '0;
      frame_count_b <= '0;
      frame_end     <= 1'b0;
    end else begin
      if (frame_last_edge & (frame_count_a == 12'd0)) begin
        frame_count_a <= FRAME_END_DELAY - 12'd1;
      end else if (frame_count_a != 12'd0) begin
        frame_count_a <= frame_count_a - 12'd1;
      end
      if (frame_last_edge & (frame_count_a != 12'd0)) begin
        frame_count_b <= FRAME_END_DELAY - 12'd1;
      end else if (frame_count_b != 12'd0) begin
        frame_count_b <= frame_count_b - 12'd1;
      end
      frame_end <= (frame_count_a == 12'd1) | (frame_count_b == 12'd1);
    end
  end

  // visible state
  always_comb begin
    case (st)
      S_LTUNE, S_LRUN: state = 3'd1;
      S_UTUNE, S_RAMP: state = 3'd2;
      S_CW:            state = 3'd3;
      S_MOD:           state = 3'd4;
      S_DOWN, S_FLUSH: state = 3'd5;
      default:         state = 3'd0;
    endcase
  end

  assign carrier_off = (st == S_OFF);
  assign fcw_now     = nco_fcw;
  assign hold_frames = hop_pending;

endmodule
