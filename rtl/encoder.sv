// PIE encoder. A free-running 32-cycle phase counter paces one envelope sample
// per period; at phase 0 the symbol engine steps to the next sample, the edge
// table is read at phases 1 to 3 while an edge or ramp is in progress, and the
// sample leaves at phase 4 with env_valid in phase 5. Words are taken in the
// ready slot at phase 5, two samples before the first sample they produce.
module encoder (
  input  logic        clk,
  input  logic        srst,
  input  logic        scan_en,
  input  logic        run_en,
  input  logic        carrier_req,
  input  logic        hold_frames,
  input  logic        cfg_pr_ask,
  input  logic [7:0]  cfg_tari,
  input  logic [7:0]  cfg_data1,
  input  logic [7:0]  cfg_pw,
  input  logic [7:0]  cfg_delim,
  input  logic [8:0]  cfg_rtcal,
  input  logic [9:0]  cfg_trcal,
  input  logic [6:0]  cfg_edge_len,
  input  logic [7:0]  cfg_edge_base,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic [15:0] env,
  output logic        env_valid,
  output logic        frame_busy,
  output logic        frame_last_edge,
  output logic        underrun,
  output logic [1:0]  ramp_state,
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,
  output logic        tbl_rvalid
);

  localparam logic [1:0] MODE_OFF  = 2'd0;
  localparam logic [1:0] MODE_UP   = 2'd1;
  localparam logic [1:0] MODE_ON   = 2'd2;
  localparam logic [1:0] MODE_DOWN = 2'd3;

  localparam logic [1:0] KIND_PREAMBLE   = 2'd1;
  localparam logic [1:0] KIND_FRAME_SYNC = 2'd2;

  // free-running part: phase, gate enable, wake-up qualifier
  logic [4:0] phase;
  logic       run_q;
  logic       armed;
  logic       awake;

  always_ff @(posedge clk) begin
    if (srst) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    run_q <= run_en | srst;
  end

  // awake is set once run_q has stayed high across a whole sample period
  always_ff @(posedge clk) begin
    if (srst | ~run_q) begin
      armed <= 1'b0;
      awake <= 1'b0;
    end else if (phase == 5'd0) begin
      armed <= 1'b1;
      awake <= armed;
    end
  end

  logic tick;
  logic read_phase;
  logic out_phase;

  assign tick       = (phase == 5'd0);
  assign read_phase = (phase == 5'd1);
  assign out_phase  = (phase == 5'd4);

  // clock gates
  logic gclk;
  logic ram_clock_en;
  logic ram_gclk;
  logic ram_men;
  logic ram_wen;
  logic ram_ren;
  logic ram_live;

  clock_gate u_gate (
    .clk     (clk),
    .en      (run_q),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign ram_clock_en = run_q | tbl_req | ram_men | ram_live;

  clock_gate u_ram_gate (
    .clk     (clk),
    .en      (ram_clock_en),
    .scan_en (scan_en),
    .gclk    (ram_gclk)
  );

  // engine state
  logic [1:0]  mode;
  logic        target_high;
  logic [6:0]  since;
  logic        polarity;
  logic [15:0] level;
  logic        frame_active;
  logic        final_rise;
  logic        mark_last;
  logic [1:0]  word_kind;
  logic        word_last;
  logic [23:0] word_bits;
  logic [4:0]  symbol_index;
  logic [9:0]  symbol_length;
  logic [9:0]  symbol_high;
  logic [9:0]  position;
  logic [31:0] next_word;
  logic        word_full;
  logic        word_ready;

  // Edge progress. Once an edge ends the counter rests at SINCE_DONE, above
  // any EDGE_LEN, so that a larger EDGE_LEN written while a level is held
  // cannot reopen the finished edge.
  localparam logic [6:0] SINCE_DONE = 7'd127;

  logic [7:0] since_plus;
  logic       edge_running;
  logic       edge_ending;
  logic [6:0] since_step;

  always_comb begin
    since_plus   = {1'b0, since} + 8'd1;
    edge_running = ({1'b0, since} < {1'b0, cfg_edge_len});
    edge_ending  = (since_plus >= {1'b0, cfg_edge_len});
    if (edge_running & ~edge_ending) begin
      since_step = since + 7'd1;
    end else begin
      since_step = SINCE_DONE;
    end
  end

  // next symbol: the rest of this word, else the first of the waiting word
  logic [1:0]  source_kind;
  logic [4:0]  source_index;
  logic [23:0] source_bits;
  logic [4:0]  source_step;
  logic        source_delimiter;
  logic [9:0]  source_length;
  logic [9:0]  source_high;
  logic [4:0]  first_index;

  always_comb begin
    if (next_word[31:30] == KIND_PREAMBLE) begin
      first_index = 5'd3;
    end else if (next_word[31:30] == KIND_FRAME_SYNC) begin
      first_index = 5'd2;
    end else if (next_word[28:24] > 5'd23) begin
      first_index = 5'd23;
    end else begin
      first_index = next_word[28:24];
    end

    if (symbol_index != 5'd0) begin
      source_kind  = word_kind;
      source_index = symbol_index - 5'd1;
      source_bits  = word_bits;
    end else begin
      source_kind  = next_word[31:30];
      source_index = first_index;
      source_bits  = next_word[23:0];
    end

    // preamble and frame-sync count their symbols from the delimiter
    if (source_kind == KIND_PREAMBLE) begin
      source_step = 5'd3 - source_index;
    end else begin
      source_step = 5'd2 - source_index;
    end

    source_delimiter = 1'b0;
    if ((source_kind == KIND_PREAMBLE) || (source_kind == KIND_FRAME_SYNC)) begin
      case (source_step)
        5'd0: begin
          source_length    = {2'd0, cfg_delim};
          source_delimiter = 1'b1;
        end
        5'd1: source_length = {2'd0, cfg_tari};
        5'd2: source_length = {1'b0, cfg_rtcal};
        default: source_length = cfg_trcal;
      endcase
    end else if (source_bits[source_index]) begin
      source_length = {2'd0, cfg_data1};
    end else begin
      source_length = {2'd0, cfg_tari};
    end

    if (source_delimiter) begin
      source_high = 10'd0;
    end else begin
      source_high = source_length - {2'd0, cfg_pw};
    end
  end

  // next engine state at the tick
  logic [1:0]  mode_next;
  logic        target_next;
  logic [6:0]  since_next;
  logic        polarity_next;
  logic        frame_active_next;
  logic        final_rise_next;
  logic        mark_last_next;
  logic        load_symbol;
  logic        load_word;
  logic [9:0]  position_plus;

  always_comb begin
    mode_next         = mode;
    target_next       = target_high;
    since_next        = since_step;
    polarity_next     = polarity;
    frame_active_next = frame_active;
    final_rise_next   = final_rise;
    mark_last_next    = 1'b0;
    load_symbol       = 1'b0;
    load_word         = 1'b0;
    position_plus     = position + 10'd1;

    case (mode)
      MODE_OFF: begin
        polarity_next = 1'b0;
        target_next   = 1'b0;
        since_next    = '0;
        if (carrier_req) begin
          mode_next   = MODE_UP;
          target_next = 1'b1;
        end
      end

      MODE_UP: begin
        if (edge_ending) begin
          mode_next  = MODE_ON;
          since_next = cfg_edge_len - 7'd1;
        end
      end

      MODE_DOWN: begin
        if (edge_ending) begin
          mode_next = MODE_OFF;
        end
      end

      default: begin
        if (frame_active) begin
          if (final_rise) begin
            if (edge_ending) begin
              frame_active_next = 1'b0;
              final_rise_next   = 1'b0;
            end
          end else if ({1'b0, position_plus} < {1'b0, symbol_length}) begin
            target_next = (position_plus < symbol_high);
          end else if ((symbol_index != 5'd0) || word_ready) begin
            load_symbol = 1'b1;
            load_word   = (symbol_index == 5'd0);
          end else begin
            final_rise_next = 1'b1;
            target_next     = 1'b1;
            mark_last_next  = 1'b1;
          end
        end else if (word_ready) begin
          load_symbol       = 1'b1;
          load_word         = 1'b1;
          frame_active_next = 1'b1;
        end else if (~carrier_req & ~word_full) begin
          mode_next   = MODE_DOWN;
          target_next = 1'b0;
          since_next  = '0;
        end

        if (load_symbol) begin
          target_next = (source_high != 10'd0);
        end

        // PR-ASK turns the sign once each falling edge is complete
        if (cfg_pr_ask & ~target_high & edge_ending & edge_running) begin
          polarity_next = ~polarity;
        end

        if (mode_next == MODE_ON) begin
          if (target_next != target_high) begin
            since_next = '0;
          end
        end
      end
    endcase
  end

  // engine registers
  always_ff @(posedge gclk) begin
    if (srst) begin
      mode          <= MODE_OFF;
      target_high   <= 1'b0;
      since         <= '0;
      polarity      <= 1'b0;
      frame_active  <= 1'b0;
      final_rise    <= 1'b0;
      mark_last     <= 1'b0;
      word_kind     <= '0;
      word_last     <= 1'b0;
      word_bits     <= '0;
      symbol_index  <= '0;
      symbol_length <= '0;
      symbol_high   <= '0;
      position      <= '0;
      word_ready    <= 1'b0;
    end else if (tick) begin
      mode         <= mode_next;
      target_high  <= target_next;
      since        <= since_next;
      polarity     <= polarity_next;
      frame_active <= frame_active_next;
      final_rise   <= final_rise_next;
      mark_last    <= mark_last_next;
      if (load_symbol) begin
        symbol_length <= source_length;
        symbol_high   <= source_high;
        symbol_index  <= source_index;
        position      <= '0;
      end else begin
        position <= position_plus;
      end
      if (load_word) begin
        word_kind  <= next_word[31:30];
        word_last  <= next_word[29];
        word_bits  <= next_word[23:0];
        word_ready <= 1'b0;
      end else begin
        word_ready <= word_full;
      end
    end
  end

  // word buffer
  logic accept;

  assign accept = cmd_ready & cmd_valid;

  always_ff @(posedge gclk) begin
    if (srst) begin
      word_full <= 1'b0;
    end else if (accept) begin
      word_full <= 1'b1;
    end else if (tick & load_word) begin
      word_full <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      next_word <= cmd_data;
    end
  end

  // ready slot
  logic cw_slot;
  logic frame_slot;
  logic slot;

  always_comb begin
    cw_slot    = (mode == MODE_ON) & ~frame_active & ~word_full & carrier_req & ~hold_frames;
    frame_slot = frame_active & ~final_rise & ~word_full & ~word_last & (symbol_index == 5'd0) &
                 ((position + 10'd2) == symbol_length);
    slot       = out_phase & (cw_slot | frame_slot);
  end

  // Ready needs run_en as well as run_q so that the gate is still open on
  // the edge that takes the word.
  always_ff @(posedge clk) begin
    if (srst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= slot & awake & run_q & run_en;
    end
  end

  // edge table reads
  logic       own_read;
  logic [7:0] own_addr;
  logic [7:0] ramp_offset;
  logic [7:0] ram_addr;
  logic [31:0] ram_din;
  logic [31:0] ram_dout;
  logic [31:0] read_data;

  always_comb begin
    if ((mode == MODE_UP) || (mode == MODE_DOWN)) begin
      ramp_offset = 8'd64;
    end else begin
      ramp_offset = 8'd0;
    end
    own_addr = cfg_edge_base + ramp_offset + {1'b0, since};
    own_read = read_phase & run_q & (mode != MODE_OFF) & edge_running;
  end

  // macro input registers, also used by the table port
  always_ff @(posedge ram_gclk) begin
    if (srst) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end else if (tbl_req) begin
      ram_men <= 1'b1;
      ram_wen <= tbl_we;
      ram_ren <= ~tbl_we;
    end else if (own_read) begin
      ram_men <= 1'b1;
      ram_wen <= 1'b0;
      ram_ren <= 1'b1;
    end else begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end
  end

  always_ff @(posedge ram_gclk) begin
    if (tbl_req) begin
      ram_addr <= tbl_addr;
      ram_din  <= tbl_wdata;
    end else if (own_read) begin
      ram_addr <= own_addr;
    end
  end

  sram_256x32 u_edge_ram (
    .clk  (clk),
    .men  (ram_men),
    .wen  (ram_wen),
    .ren  (ram_ren),
    .addr (ram_addr),
    .din  (ram_din),
    .dout (ram_dout)
  );

  always_ff @(posedge ram_gclk) begin
    if (srst) begin
      ram_live <= 1'b0;
    end else begin
      ram_live <= ram_men & ram_ren;
    end
  end

  always_ff @(posedge ram_gclk) begin
    if (ram_live) begin
      read_data <= ram_dout;
    end
  end

  assign tbl_rdata = read_data;

  // table port acknowledge
  logic tbl_stage1;
  logic tbl_stage2;

  always_ff @(posedge clk) begin
    if (srst) begin
      tbl_stage1 <= 1'b0;
      tbl_stage2 <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_stage1 <= tbl_req;
      tbl_stage2 <= tbl_stage1;
      tbl_rvalid <= tbl_stage2;
    end
  end

  // envelope sample
  logic [15:0] sample;
  logic [15:0] negated;

  always_comb begin
    if (mode == MODE_OFF) begin
      sample = '0;
    end else if (~edge_running) begin
      sample = level;
    end else if (target_high) begin
      sample = read_data[15:0];
    end else begin
      sample = read_data[31:16];
    end
    if (sample == 16'h8000) begin
      negated = 16'h7fff;
    end else begin
      negated = -sample;
    end
  end

  always_ff @(posedge gclk) begin
    if (srst) begin
      level <= '0;
      env   <= '0;
    end else if (out_phase) begin
      level <= sample;
      if (polarity) begin
        env <= negated;
      end else begin
        env <= sample;
      end
    end
  end

  // one-cycle outputs on the free clock, qualified by run_q
  always_ff @(posedge clk) begin
    if (srst) begin
      env_valid       <= 1'b0;
      frame_last_edge <= 1'b0;
      underrun        <= 1'b0;
    end else begin
      env_valid       <= out_phase & run_q;
      frame_last_edge <= out_phase & run_q & mark_last;
      underrun        <= cmd_ready & ~cmd_valid & frame_active;
    end
  end

  assign frame_busy = frame_active | word_full;
  assign ramp_state = mode;

endmodule
